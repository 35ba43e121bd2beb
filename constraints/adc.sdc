# adc bus against its own word clock at the pins
set adc_bus [get_ports {adc_data[*] adc_sync}]
set_input_delay -clock adc_clk -max 55.0 $adc_bus
set_input_delay -clock adc_clk -min 0.0 $adc_bus

# The sample frame crosses into the core as held data behind a synchronized toggle.
# The bound of one core period keeps every bit settled before the toggle leaves its synchronizer.
set_max_delay -ignore_clock_latency 8.680 -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# Outside the shift mode the adc bus reaches the core clock only at the scan data pins of the chain
# heads on adc_data[5:0], which scan_en held low deselects. The flop's setup arc from its scan data
# pin does not follow scan_en, so these paths get one adc word period instead of the frame's bound,
# which keeps them bounded as a crossing.
set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]}]
set_max_delay -ignore_clock_latency 130.208 -from $scan_inputs -to [get_clocks clk]

# No functional path runs from the core clock into the adc clock, whose registers read only the adc pins
# and the adc reset. The paths that exist are chain hops from core-tree lockup latches into the scan data
# pins of adc registers, which scan_en held low deselects here. They are bounded as a crossing, and the
# shift mode times them with both trees in phase.
set_max_delay -ignore_clock_latency 8.680 -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
