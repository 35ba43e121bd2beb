# Setup and slew repair on the routed database, at the slow corner with the func constraints and the
# database's own extracted wires. Global-route estimates miss the long wires behind some hold delay
# cells (2.4 ns in run b7), which only the routed database shows. Hold buffers are kept, since this
# session has no fast corner to judge them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_eco_before.spef
read_spef $::env(OBJECTS_DIR)/5_2_eco_before.spef
puts "eco: before"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# cells and nets as routed
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc connections {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [connections $net]
}

# repair
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose

# Only new and resized cells move. A resized cell keeps its origin and may overlap a neighbour until
# it is legalized.
set kept {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $touched] cells added or resized"

# nets on new, resized or moved cells, and nets whose pins changed or were swapped, are routed again
set dirty {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [connections $net]} {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $dirty] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_eco_after.spef
read_spef $::env(OBJECTS_DIR)/5_2_eco_after.spef
puts "eco: after"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_route.odb
