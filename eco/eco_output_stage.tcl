source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/repair_procs.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_timing_derate
read_spef $::env(OBJECTS_DIR)/6_eco_base_slow.spef
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set state [routed_state]
set masters [lindex $state 0]

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_flops {pattern} {
  set found {}
  foreach inst [find_insts $pattern] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_flop {pattern} {
  set found [find_flops $pattern]
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc find_inst {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# cells of the change
set mux [find_inst u_core.u_div4_mux.u_mux]
set port_update [find_flop {u_core.u_clk_div.port_update$*}]
set stage_flops [find_flops {u_core.u_out.u_stage.*}]
if {[llength $stage_flops] != 14} {
  error "eco: [llength $stage_flops] output stage flops, the stage has 14"
}
set first_sync [find_flop {u_core.u_rst_out.stage1_q$*}]
set last_sync [find_flop {u_core.u_rst_out.stage2_q$*}]
set sync_mux [find_inst u_core.u_rst_out.u_bypass]

# Core clock tree: nets reached from the clk pad through buffers only. Clock gates, the divider and the
# test clock mux end the walk.
set root [pin_net [$block findInst u_pad_clk] p2c]
set tree_nets [list $root]
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend tree_nets $output
    lappend queue $output
  }
}
puts "eco: [llength $tree_nets] nets in the ungated core tree"

set registers {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [late_arrival [[$iterm getInst] getName]/CLK]
    }
  }
}
set registers [lsort -real $registers]
set target [lindex $registers [expr {[llength $registers] / 2}]]
puts [format "eco: %d ungated core registers, median arrival %.3f ns" [llength $registers] $target]

# Output stage clock: the buffer on the test clock mux's output whose subtree holds the stage's
# registers is hung from the ungated core tree through a tap buffer, so that the stage's registers
# arrive at the core median. The mux keeps the out_clk pad branch alone.
set out_net [pin_net $mux X]
set branch {}
foreach iterm [$out_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match *regs* [[[$inst findITerm X] getNet] getName]]} {
    lappend branch $inst
  }
}
if {[llength $branch] != 1} {
  error "eco: [llength $branch] register branches on [$out_net getName]"
}
set branch [lindex $branch 0]
set branch_input [late_arrival [$branch getName]/A]
set stage_arrivals {}
foreach flop $stage_flops {
  lappend stage_arrivals [late_arrival [$flop getName]/CLK]
}
set below [expr {[tcl::mathop::+ {*}$stage_arrivals] / [llength $stage_arrivals] - $branch_input}]
set wanted [expr {$target - $below}]
lassign [location $branch] x y

# A tap buffer (sg13g2_buf_8) beside the chosen net's driver, with the delay model of the routed clock
# balancing: 0.115 ns beside the driver and 0.135 ns per mm of wire to the load.
set best {}
set best_cost 1e9
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= 8} continue
  if {[string match *_clock_tap [[$driver getInst] getName]] || [string match *_clock_buffer [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found net_x net_y
  set net_x [expr {double($net_x) / $dbu}]
  set net_y [expr {double($net_y) / $dbu}]
  set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
  set estimate [expr {[late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] + 0.115 + 0.000135 * $distance}]
  set cost [expr {abs($estimate - $wanted) + 0.0001 * $distance}]
  if {$cost < $best_cost} {
    set best [list $net $estimate $net_x $net_y]
    set best_cost $cost
  }
}
lassign $best tap_net estimate tap_x tap_y
puts [format "eco: %s at %.3f ns, %.3f ns to the stage's registers, wanted %.3f ns, tap on %s estimated at %.3f ns" \
  [$branch getName] $branch_input $below $wanted [$tap_net getName] $estimate]

remove_fillers
global_route -start_incremental

set tap [new_cell sg13g2_buf_8 u_core_u_out_clock_tap $tap_x $tap_y]
set stage_clock [new_net u_core_u_out_clock]
$stage_clock setSigType CLOCK
[$branch findITerm A] disconnect
[$branch findITerm A] connect $stage_clock
[$tap findITerm X] connect $stage_clock
[$tap findITerm A] connect $tap_net

# Stage enable: stage_update is set while the divider count is 0, so it is high in the core cycle that
# ends with the rising edge of clk_div4.
set count0 [pin_net [find_flop {u_core.u_clk_div.count_q\\\[0\\\]*}] Q]
set count1 [pin_net [find_flop {u_core.u_clk_div.count_q\\\[1\\\]*}] Q]
lassign [location $port_update] x y
set decode [new_cell sg13g2_nor2_1 u_core.u_clk_div.stage_update_decode $x $y]
set decoded [new_net u_core.u_clk_div.stage_update_next]
[$decode findITerm A] connect $count0
[$decode findITerm B] connect $count1
[$decode findITerm Y] connect $decoded

set update_flop [new_cell [[$port_update getMaster] getName] {u_core.u_clk_div.stage_update$_DFF_PN0_} $x $y]
set update [new_net u_core.u_clk_div.stage_update]
foreach pin {CLK RESET_B SCE} {
  [$update_flop findITerm $pin] connect [pin_net $port_update $pin]
}
[$update_flop findITerm D] connect $decoded
[$update_flop findITerm Q] connect $update

# A 2-input mux in front of each stage register holds its value while stage_update is low.
foreach flop $stage_flops {
  set name [string map {{\[} _ {\]} {} {$_DFF_PN0_} {} {$_DFFE_PN0P_} {}} [$flop getName]]
  lassign [location $flop] x y
  set hold [new_cell sg13g2_mux2_1 ${name}_update $x $y]
  set next [pin_net $flop D]
  set gated [new_net ${name}_next]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $gated
  [$hold findITerm A0] connect [pin_net $flop Q]
  [$hold findITerm A1] connect $next
  [$hold findITerm S] connect $update
  [$hold findITerm X] connect $gated
}

# Output reset: the net of the old output reset takes the core reset through a buffer, from the nearest
# net of the core reset tree with fewer than eight loads.
set out_reset [pin_net $sync_mux X]
lassign [location $sync_mux] x y
set reset_root [pin_net [find_inst u_core.u_rst_core.u_bypass] X]
set reset_nets [list $reset_root]
set queue [list $reset_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend reset_nets $output
      lappend queue $output
    }
  }
}
set core_reset {}
set nearest 1e9
foreach net $reset_nets {
  if {[llength [$net getITerms]] - 1 >= 8} continue
  lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
  set distance [expr {abs(double($net_x) / $dbu - $x) + abs(double($net_y) / $dbu - $y)}]
  if {$distance < $nearest} {
    set core_reset $net
    set nearest $distance
  }
}
puts [format "eco: output reset from %s, %.0f um away" [$core_reset getName] $nearest]
set reset_buffer [new_cell sg13g2_buf_4 u_core.u_out.reset_buffer $x $y]
puts "eco: [$sync_mux getName] removed"
odb::dbInst_destroy $sync_mux
[$reset_buffer findITerm A] connect $core_reset
[$reset_buffer findITerm X] connect $out_reset

# Scan chains, as stitched on release 1.0, with the clock tree of each flop. The stage's flops now
# belong to the core tree, the synchronizer's flops leave their chain, and stage_update follows
# port_update. A lockup latch stays only where its neighbours lie on different trees.
set chain_count 6
set stage_names {}
foreach flop $stage_flops {
  lappend stage_names [$flop getName]
}
set sync_names [list [$first_sync getName] [$last_sync getName]]
set chains {}
set dropped {}
for {set k 0} {$k < $chain_count} {incr k} {
  set stream [open $::env(ECO_BASE_RESULTS)/scan/chain$k.txt]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set entries {}
  foreach line $lines {
    set fields [split $line]
    switch [lindex $fields 0] {
      scan_in - scan_out {
        lappend entries $line
      }
      lockup {
        lappend entries [list lockup [lindex $fields 1]]
      }
      flop {
        lassign $fields kind name tree
        if {$name in $sync_names} {
          lappend dropped $name
          continue
        }
        if {$name in $stage_names} {
          set tree core
        }
        lappend entries [list flop $name $tree]
        if {$name eq [$port_update getName]} {
          lappend entries [list flop [$update_flop getName] core]
        }
      }
      default {
        error "eco: chain$k.txt: unread line $line"
      }
    }
  }

  set kept {}
  set tree {}
  set waiting {}
  foreach entry $entries {
    switch [lindex $entry 0] {
      lockup {
        lappend waiting [lindex $entry 1]
      }
      flop {
        set next_tree [lindex $entry 2]
        if {[llength $waiting]} {
          if {$tree ne $next_tree} {
            lappend kept "lockup [lindex $waiting 0] $tree $next_tree"
            set waiting [lrange $waiting 1 end]
          }
          lappend dropped {*}$waiting
          set waiting {}
        }
        lappend kept "flop [lindex $entry 1] $next_tree"
        set tree $next_tree
      }
      default {
        lappend kept $entry
      }
    }
  }
  lappend chains $kept
}

# Each element that leaves a chain hands its scan input to whatever its output fed: the next element
# of the chain, and any load that is then left to the removal of dead cells.
proc chain_input {inst} {
  if {[$inst findITerm SCD] ne "NULL"} {
    return [[$inst findITerm SCD] getNet]
  }
  return [[$inst findITerm D] getNet]
}

set update_output [[$update_flop findITerm Q] getNet]
foreach iterm [[pin_net $port_update Q] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $update_output
  }
}
[$update_flop findITerm SCD] connect [pin_net $port_update Q]

foreach name $dropped {
  set inst [$block findInst $name]
  set input [chain_input $inst]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set cells [list $inst]
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    lappend cells [[[pin_net $inst RESET_B] getFirstOutput] getInst]
  }
  foreach cell $cells {
    puts "eco: [$cell getName] removed"
    odb::dbInst_destroy $cell
  }
}

# the chain definitions of the new netlist
file mkdir $::env(RESULTS_DIR)/scan
set pin_map {}
for {set k 0} {$k < $chain_count} {incr k} {
  set lines [lindex $chains $k]
  set flops [llength [lsearch -all $lines {flop *}]]
  set latches [llength [lsearch -all $lines {lockup *}]]
  set stream [open $::env(RESULTS_DIR)/scan/chain$k.txt w]
  puts $stream [join $lines "\n"]
  close $stream
  set scan_in [lindex [lindex $lines 0] 1]
  set scan_out [lindex [lindex $lines end] 1]
  lappend pin_map [format "%-6s %-14s %-12s %6d %4d" chain$k $scan_in $scan_out $flops $latches]
  puts "eco: chain$k $flops flops, $latches lockup latches"
}
set stream [open $::env(ECO_BASE_RESULTS)/scan/pins.txt]
set header [lrange [split [read $stream] "\n"] 0 4]
close $stream
set stream [open $::env(RESULTS_DIR)/scan/pins.txt w]
puts $stream [join [concat $header $pin_map] "\n"]
close $stream

# Cells left without loads, and the nets that fed only them, are removed in turn: the buffers, delay
# cells and ties that served the removed cells. Registers, latches, macros and pads are never removed.
proc dead_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl?r* [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

set pins [lindex $state 2]
set candidates {}
foreach net [$block getNets] {
  if {[dict exists $pins [$net getName]] && [dict get $pins [$net getName]] eq [connections $net]} continue
  lappend candidates [$net getName]
}
while {[llength $candidates]} {
  set candidates [lassign $candidates name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  if {$driver eq "NULL" || ![dead_cell [$driver getInst]]} continue
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [[$iterm getNet] getName]
    }
  }
  puts "eco: [$inst getName] removed, it drives no load"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

legalize_changed $masters

lassign [unroute_changed $state] touched rerouted
puts "eco: $touched cells added or moved, $rerouted nets routed again"
route_changed 6_eco
write_db $::env(RESULTS_DIR)/5_route.odb
