# The tree step balances on placement estimates, which run straight where the routed tree nets go round
# the north macros. In run b12 the wrapper registers of u_work1 and u_spec1 arrived 0.5 ns after the
# core median and the fft branch 0.3 ns ahead of it. A subtree whose registers leave the window is hung,
# through a tap buffer and a chain of sg13g2_buf_2 where the tap alone would be early, on a tree net of
# its own clock domain whose routed arrival brings it inside. A tap that already feeds a chain first
# lengthens or shortens that chain.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/repair_procs.tcl
source $::env(PROJECT_ROOT)/flow/clock_chain.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_timing_derate
read_spef $::env(OBJECTS_DIR)/5_4_clock_slow.spef
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(CLOCK_BALANCE_WINDOW)
set margin 0.06

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc output_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  }
  return NULL
}

proc input_of {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The tree below the clk pad through buffers and clock gates. Each node is a buffer or gate with its
# input net, clock domain (the nearest gate above, or ungated) and the registers below it. The clock
# mux of the output stage and the divider register behind it are left out, as in the skew check.
set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set mux [$block findInst u_core.u_div4_mux.u_mux]
set divider {}
foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [[$iterm getInst] getName]
  }
}
set parent_net {}
set domain_of {}
set children {}
set own_registers {}
set net_domain [dict create [$root getName] ungated]
set queue [list [list $root ungated {}]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net domain owner
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$name ne $divider} {
        dict lappend own_registers $owner [list $name [late_arrival $name/CLK]]
      }
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict set parent_net $name $net
    dict set domain_of $name $domain
    dict lappend children $owner $name
    set below [expr {[string match sg13g2_slgcp* $master] ? $name : $domain}]
    dict set net_domain [[$output getNet] getName] $below
    lappend queue [list [$output getNet] $below $name]
  }
}

# registers below each node, as name and arrival
proc registers_below {node} {
  global children own_registers registers_of
  if {[info exists registers_of($node)]} {
    return $registers_of($node)
  }
  set registers [expr {[dict exists $own_registers $node] ? [dict get $own_registers $node] : {}}]
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend registers {*}[registers_below $child]
    }
  }
  set registers_of($node) $registers
  return $registers
}

proc subtree {node} {
  set arrivals {}
  foreach register [registers_below $node] {
    lappend arrivals [lindex $register 1]
  }
  return $arrivals
}
set all [lsort -real [subtree {}]]
set count [llength $all]

# The window that leaves the fewest registers outside it.
set best_outside $count
set low [lindex $all 0]
set last 0
for {set first 0} {$first < $count} {incr first} {
  set limit [expr {[lindex $all $first] + $window}]
  while {$last < $count && [lindex $all $last] <= $limit} {
    incr last
  }
  set outside [expr {$count - ($last - $first)}]
  if {$outside < $best_outside} {
    set best_outside $outside
    set low [lindex $all $first]
  }
}
set high [expr {$low + $window}]
puts [format "clock balance: %d registers at %.3f to %.3f ns, window %.3f to %.3f ns, %d outside" \
  $count [lindex $all 0] [lindex $all end] $low $high $best_outside]

# Nodes whose subtree leaves the window are moved whole where their own spread fits it, else their
# children are looked at. A node with the divider's or the mux's feed below it is never moved.
proc feeds_output_stage {node} {
  global children
  if {[string match u_core_u_clk_div_clock* $node] || [string match u_core_u_div4_mux_clock* $node]} {
    return 1
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      if {[feeds_output_stage $child]} {
        return 1
      }
    }
  }
  return 0
}
set moves {}
set queue [expr {[dict exists $children {}] ? [dict get $children {}] : {}}]
while {[llength $queue]} {
  set queue [lassign $queue node]
  set arrivals [subtree $node]
  if {![llength $arrivals]} continue
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  if {$first >= $low && $last <= $high} continue
  set master [[[$block findInst $node] getMaster] getName]
  set movable [expr {[string match sg13g2_buf_* $master] && ![string match *_delay_* $node]
    && ![string match *_clock_buffer $node] && ![feeds_output_stage $node]}]
  if {$last - $first <= $window - 2 * $margin && $movable} {
    if {$last > $high} {
      set shift [expr {max($high - $margin - $last, $low + $margin - $first)}]
    } else {
      set shift [expr {min($low + $margin - $first, $high - $margin - $last)}]
    }
    lappend moves [list $node $shift [llength $arrivals] $first $last]
    continue
  }
  if {[dict exists $children $node]} {
    lappend queue {*}[dict get $children $node]
  } else {
    puts [format "clock balance: %s drives registers at %.3f to %.3f ns, wider than the window" $node $first $last]
  }
}

# nets below a node, which must not feed it
proc nets_below {node} {
  global children block
  set nets {}
  set output [output_of [$block findInst $node]]
  lappend nets [[$output getNet] getName]
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend nets {*}[nets_below $child]
    }
  }
  return $nets
}

# The macro clock pins keep their advance on the registers at their pins: where those registers move on
# average by more than 0.1 ns against the macro's feed, the feed's tap buffer moves as well.
set register_shift {}
set node_shift {}
foreach move $moves {
  lassign $move node shift
  foreach register [registers_below $node] {
    dict set register_shift [lindex $register 0] $shift
  }
  foreach net [nets_below $node] {
    dict set node_shift $net $shift
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set feed [string map {. _} [$inst getName]]_clock_tap
  if {![dict exists $parent_net $feed]} continue
  set feed_shift [expr {[dict exists $node_shift [[dict get $parent_net $feed] getName]] ? [dict get $node_shift [[dict get $parent_net $feed] getName]] : 0.0}]
  set shifts {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set register [[$other getInst] getName]
      if {![string match sg13g2_*df* [[[$other getInst] getMaster] getName]]} continue
      lappend shifts [expr {[dict exists $register_shift $register] ? [dict get $register_shift $register] : 0.0}]
    }
  }
  if {![llength $shifts]} continue
  set mean [expr {[tcl::mathop::+ {*}$shifts] / double([llength $shifts])}]
  if {abs($mean - $feed_shift) > 0.1} {
    lappend moves [list $feed $mean 0 0.0 0.0]
    puts [format "clock balance: %s registers move %+.3f ns, its clock %+.3f ns, so its feed moves" [$inst getName] $mean $feed_shift]
  }
}

# Tree nets of each domain that can take a tap: a buffer or gate drives them, they carry fewer than
# eight loads, and they are not the project's own feed or chain nets. In run b19 five taps on two
# chain nets of u_cg_mmse (sg13g2_buf_2, 2.5 fF input against 8 fF for each tap) made that domain
# 0.4 ns later than its own moves had planned.
proc tap_nets {} {
  global net_domain node_shift block dbu
  set nets {}
  dict for {name domain} $net_domain {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[string match *_tap $driver_name] || [string match *_clock_buffer $driver_name] || [string match *_delay_* $driver_name]} continue
    if {[llength [$net getITerms]] - 1 >= 8} continue
    lassign [$driver getAvgXY] found x y
    set arrival [late_arrival [$driver_inst getName]/[[$driver getMTerm] getName]]
    if {[dict exists $node_shift $name]} {
      set arrival [expr {$arrival + [dict get $node_shift $name]}]
    }
    lappend nets [list $net $domain $arrival \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $nets
}

if {![llength $moves]} {
  puts "clock balance: every subtree inside the window, database unchanged"
  exit
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The chain behind a tap buffer <prefix>_tap: its prefix, its length and the one pin that it drives
# (NULL where it drives several).
proc chain_of {tap} {
  set block [ord::get_db_block]
  set prefix [string range [$tap getName] 0 end-4]
  set count 0
  while {[$block findInst ${prefix}_delay_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  set net [expr {$count ? [$block findNet ${prefix}_link_$count] : [[$tap findITerm X] getNet]}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $prefix $count [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]]
}

# A tap buffer (sg13g2_buf_8) is placed beside the chosen net's driver. Its delay with the wire to the
# node is fitted on this pass's extracted wires over the taps that drive one pin directly, and the delay
# of a chain buffer is the median over the chains. Run b12 gave 0.115 ns beside the node and 0.256 ns
# at 1.05 mm, which stands in where fewer than four taps can be measured.
set distances {}
set tap_delays {}
set link_delays {}
foreach inst [$block getInsts] {
  if {![string match *_tap [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  lassign [chain_of $inst] prefix count load
  if {$load eq "NULL"} continue
  set load_arrival [late_arrival [pin_name $load]]
  if {$count} {
    lappend link_delays [expr {($load_arrival - [late_arrival ${prefix}_delay_1/A]) / $count}]
    continue
  }
  lassign [[$inst findITerm A] getAvgXY] found x y
  lassign [$load getAvgXY] found load_x load_y
  lappend distances [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
  lappend tap_delays [expr {$load_arrival - [late_arrival [$inst getName]/A]}]
}
set tap_delay 0.115
set tap_slope 0.000135
set samples [llength $distances]
if {$samples >= 4} {
  set mean_distance [expr {[tcl::mathop::+ {*}$distances] / $samples}]
  set mean_delay [expr {[tcl::mathop::+ {*}$tap_delays] / $samples}]
  set sxx 0.0
  set sxy 0.0
  foreach distance $distances delay $tap_delays {
    set sxx [expr {$sxx + ($distance - $mean_distance) ** 2}]
    set sxy [expr {$sxy + ($distance - $mean_distance) * ($delay - $mean_delay)}]
  }
  if {$sxx > 0 && $sxy > 0} {
    set tap_slope [expr {$sxy / $sxx}]
    set tap_delay [expr {$mean_delay - $tap_slope * $mean_distance}]
  }
}
set link_delay 0.18
if {[llength $link_delays]} {
  set link_delay [lindex [lsort -real $link_delays] [expr {[llength $link_delays] / 2}]]
}
puts [format "clock balance: tap %.3f ns + %.3f ns/mm over %d taps, chain buffer %.3f ns over %d chains" \
  $tap_delay [expr {1000 * $tap_slope}] $samples $link_delay [llength $link_delays]]

set state [routed_state]
set masters [lindex $state 0]
set nets [tap_nets]
remove_fillers
global_route -start_incremental
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved 0
set chained 0
set emptied {}
foreach move $moves {
  lassign $move node shift registers first last
  set inst [$block findInst $node]
  set input [input_of $inst]
  set input_arrival [late_arrival $node/[[$input getMTerm] getName]]
  set wanted [expr {$input_arrival + $shift}]

  # A tap whose chain can take the shift keeps its net.
  if {[string match *_tap $node]} {
    lassign [chain_of $inst] prefix count load
    set links [expr {max(0, $count + round($shift / $link_delay))}]
    if {$load ne "NULL" && $links != $count} {
      lassign [$load getAvgXY] found load_x load_y
      set_chain $prefix [[$inst findITerm X] getNet] $load $links $load_x $load_y
      incr chained
      puts [format "clock balance: %-44s %4d registers %.3f to %.3f ns, shift %+.3f ns, chain of %d buffers now %d, error %+.3f ns" \
        $node $registers $first $last $shift $count $links [expr {($links - $count) * $link_delay - $shift}]]
      continue
    }
  }

  lassign [$input getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set below [nets_below $node]
  set best {}
  set best_cost 1e9
  foreach candidate $nets {
    lassign $candidate net domain arrival net_x net_y
    if {$domain ne [dict get $domain_of $node] || [$net getName] in $below || $net eq [dict get $parent_net $node]} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set estimate [expr {$arrival + $tap_delay + $tap_slope * $distance}]
    set links [expr {max(0, round(($wanted - $estimate) / $link_delay))}]
    set error [expr {$estimate + $links * $link_delay - $wanted}]
    set cost [expr {abs($error) + 0.0001 * $distance + 0.01 * $links}]
    if {$cost < $best_cost} {
      set best [list $net $estimate $net_x $net_y $links $error]
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    puts "clock balance: no tap net for $node"
    continue
  }
  lassign $best net estimate net_x net_y links error
  if {abs($error) > 0.1} {
    puts [format "clock balance: %s left, the nearest tap misses by %.3f ns" $node $error]
    continue
  }

  # A node that an earlier pass moved already has a feed of this name, which the cleanup below removes.
  set base [string map {. _ / _ [ _ ] {}} $node]_balance
  set name $base
  set index 1
  while {[$block findInst ${name}_tap] ne "NULL" || [$block findNet $name] ne "NULL" || [$block findInst ${name}_delay_1] ne "NULL"} {
    incr index
    set name ${base}_$index
  }
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  set feed [odb::dbNet_create $block $name]
  $feed setSigType CLOCK
  [$tap findITerm X] connect $feed
  [$tap findITerm A] connect $net
  $tap setLocation [expr {round($net_x * $dbu)}] [expr {round($net_y * $dbu)}]
  $tap setPlacementStatus PLACED
  set_chain $name $feed $input $links [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set index [lsearch -exact -index 0 $nets $net]
  if {[llength [$net getITerms]] - 1 >= 8} {
    set nets [lreplace $nets $index $index]
  }
  lappend emptied [[dict get $parent_net $node] getName]
  incr moved
  puts [format "clock balance: %-44s %4d registers %.3f to %.3f ns, shift %+.3f ns, input %.3f ns, tap on %s at %.3f ns, %d chain buffers, error %+.3f ns" \
    $node $registers $first $last $shift $input_arrival [$net getName] $estimate $links $error]
}
puts "clock balance: $moved subtrees moved, $chained chains changed"

# A tree buffer whose only load has moved is removed, and so is each buffer above it that is then left
# without a load.
set removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    puts "clock balance: [$inst getName] removed, it drives no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "clock balance: $removed tree buffers removed"

legalize_changed $masters

lassign [unroute_changed $state] touched rerouted
puts "clock balance: $rerouted nets routed again"
route_changed 5_4_clock
write_db $::env(RESULTS_DIR)/5_route.odb
