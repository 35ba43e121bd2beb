# Timing ECO on the routed database: setup and slew repair with the sign-off constraints of func, then
# incremental global and detailed routing of the changed nets, and fill again. Only new and resized
# cells may move. Parasitics come from the database's own wires (OpenRCX), so new nets are estimated
# from the incremental global route; ECO_SETUP_MARGIN covers the difference to sign-off's max RC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# the extraction is read back so that every corner carries it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# nets and cells as routed
set block [ord::get_db_block]
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets [$net getName] [llength [$net getITerms]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fixed $inst
  }
}

remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 0.0 -repair_tns 100 -verbose

foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# nets that are new or whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
read_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route.odb
