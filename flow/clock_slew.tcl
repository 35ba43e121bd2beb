# The leaf buffers are placed at the centre of their registers, and legalization can then push one out
# of a macro's blockage, away from registers that the tree step judged close enough to share it. In run
# r23 clkbuf_5_17_0 of u_spec1 stood 150 um from u_spec1.din_q[31], whose clock pin read 154.91 ps at
# the typical corner against the limit of 150 ps. On the routed wires, each register, latch, clock gate
# or macro clock pin over 135 ps at the typical corner and more than 40 um from its driver gets a buffer
# beside it, which takes every load of the net within 20 um. The 15 ps below the limit cover the
# difference between the flow's extraction and the sign-off's, and the reroute.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/repair_procs.tcl
read_spef $::env(OBJECTS_DIR)/5_5_clock_slew_typ.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.135
set reach [expr {40 * $dbu}]
set radius [expr {20 * $dbu}]

proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_dll* $name]
    || [string match sg13g2_slgcp* $name]}]
}

# the timer names a pin without the netlist's escapes
proc timer_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# clock sinks over the limit, with their slew, as a list of net, driver and sinks
proc slow_sinks {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![is_clock_net $net]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} continue
      set slew [get_property [timer_pin $iterm] slew_max]
      if {$slew > $limit} {
        lappend sinks [list $iterm $slew]
      }
    }
    if {[llength $sinks]} {
      lappend found [list $net [$net getFirstOutput] $sinks]
    }
  }
  return $found
}

proc report_sinks {label found limit} {
  set count 0
  foreach entry $found {
    lassign $entry net driver sinks
    foreach sink $sinks {
      lassign $sink iterm slew
      puts [format "clock slew: %s, %s %.1f ps on %s" $label [get_full_name [timer_pin $iterm]] [expr {$slew * 1e3}] \
        [$net getName]]
      incr count
    }
  }
  puts "clock slew: $label, $count clock pins over [expr {$limit * 1e3}] ps at the typical corner"
}

set before [slow_sinks $limit]
report_sinks "before" $before $limit
set state [routed_state]
set masters [lindex $state 0]

remove_fillers
global_route -start_incremental

set buffers 0
foreach entry $before {
  lassign $entry net driver sinks
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    puts "clock slew: [$net getName] has no buffer as its driver and is left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set taken {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $net} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      puts "clock slew: [get_full_name [timer_pin $iterm]] is within 40 um of its driver and is left as it is"
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $radius} {
        lappend loads [timer_pin $load]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [timer_pin $iterm]]] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_slew_buffer
    incr buffers
    puts "clock slew: [llength $loads] loads of [$net getName] near [get_full_name [timer_pin $iterm]] given a buffer"
  }
}
puts "clock slew: $buffers buffers added"

legalize_changed $masters
lassign [unroute_changed $state] touched rerouted
puts "clock slew: $touched cells added or moved, $rerouted nets routed again"
route_changed 5_5_clock_slew
write_db $::env(RESULTS_DIR)/5_route.odb

# the new wires, extracted once the database is written
dict for {corner file} [write_corner_spefs 5_5_clock_slew_after] {
  read_spef -corner $corner $file
}
report_sinks "after" [slow_sinks $limit] $limit
