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

# The kit's extraction rules at maximum RC, 12% over nominal, as the slow corner is signed off.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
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

global_route -start_incremental

# A register left on an upper net of the tree, far from its driver, sees a slow clock edge (433 ps at
# the typical corner in run b7). It gets a buffer of its own beside it.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match sg13g2_dll* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
      set pin_name [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      set load {}
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[string map {\\ {}} [get_full_name $pin]] eq $pin_name} {
          set load $pin
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $load \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_clock
      incr count
    }
  }
}
puts "eco: $count clock pins given a buffer"

# repair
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
# The router cannot read back its own access to the macro and pad pins that lie off the track grid
# (DRT-1010, non-orthogonal wire), so every net on such a pin is routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} {
      dict set dirty [$net getName] $net
      break
    }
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

extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OBJECTS_DIR)/5_2_eco_after.spef
read_spef $::env(OBJECTS_DIR)/5_2_eco_after.spef
puts "eco: after"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_route.odb
