# Setup repair in the capture mode at the slow corner alone, on the database after the tree. In test mode
# the clock mux runs the output stage from clk, so its paths, which have four core periods in function,
# get one in at-speed capture, and the flow's own constraints time that stage behind the divider alone.
# In run b10 they missed by up to 1.02 ns at sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/repair_procs.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/capture.sdc
estimate_parasitics -placement
puts "setup capture: before repair"
report_worst_slack -max
report_tns -max

set masters [cell_masters]
repair_timing -setup -setup_margin $::env(CAPTURE_SETUP_MARGIN) -verbose
legalize_changed $masters

estimate_parasitics -placement
puts "setup capture: after repair"
report_worst_slack -max
report_tns -max
write_db $::env(RESULTS_DIR)/4_cts.odb
