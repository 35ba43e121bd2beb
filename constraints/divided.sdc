# core clock divided by four, behind the test clock mux
create_generated_clock -name clk_div4 -source [get_ports clk] -divide_by 4 \
  [get_pins u_core.u_div4_mux.u_mux/X]

# forwarded output clock and the decoded data bus
create_generated_clock -name out_clk -master_clock clk_div4 -divide_by 1 \
  -source [get_pins u_core.u_div4_mux.u_mux/X] [get_ports out_clk]

set output_bus [get_ports {out_data[*] out_valid out_start}]
set_output_delay -clock out_clk -max 14.0 $output_bus
set_output_delay -clock out_clk -min 0.0 $output_bus

# The bus registers run on clk and take a nibble only on the core edge one cycle after out_clk rises
# (port_update of the divider), so a nibble has three core periods to the next rising edge of out_clk
# and one core period of hold after the edge before. The bench asserts that timing at the pins. The
# exception names the functional inputs of the output muxes, which only those registers drive, since
# the registers themselves are replaced when scan is inserted.
set bus_inputs [get_pins {u_core.u_scan_mux*/A0}]
set_multicycle_path -setup -start 3 -through $bus_inputs -to $output_bus
set_multicycle_path -hold -start 3 -through $bus_inputs -to $output_bus
