# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board
set_input_transition 2.0 [all_inputs]
set_input_transition 1.0 [get_ports {clk adc_clk tck}]
set_load 10.0 [get_ports {out_clk out_data[*] out_valid out_start}]
set_load 8.0 [get_ports {spi_miso tdo}]

# kit limit
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
