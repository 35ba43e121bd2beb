# Hold repair at the fast corner alone, one sign-off mode per session, on the database after the clock
# tree. With both corners loaded the divided clock takes the slow latency up to its divider, so the
# flow's own repair cannot judge the paths between clk and clk_div4 (run with CORNERS=fast).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

estimate_parasitics -placement
puts "hold $mode: before repair"
report_worst_slack -min
report_tns -min

# only the new delay cells may move
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

estimate_parasitics -placement
puts "hold $mode: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
