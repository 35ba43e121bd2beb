# The clock balance passes move buffered subtrees, and only onto tree nets of their own gate's domain, so
# a gate whose registers are late as a whole stays late. In run r25 the 120 request registers behind the
# u_spec1 request gate arrived at 3.32 to 3.87 ns at the slow corner on the sign-off's extraction, where
# every other register of the core clock arrived at 2.84 to 3.45 ns, and the skew read 1.035 ns against
# the budget of 0.70 ns (doc/floorplan.rst, Skew budget). Each gate is fed by a tap buffer on the
# ungated tree, a chain of sg13g2_buf_2 and a feed buffer beside the gate (flow/cts_post.tcl). For each
# gate whose latest register ends after the window, this stage shortens that chain and moves the tap
# buffer to the ungated tree net that brings the gate's latest register back inside, so that the whole
# domain moves by the same amount. A gate whose own spread does not fit the window is left as it is.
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
read_spef $::env(OBJECTS_DIR)/5_6_gate_feed_slow.spef
# the timing graph, which the arrival queries below need
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the core clock's skew budget at the slow corner, less a margin for the reroute and for the sign-off's
# own extraction
set budget 0.70
set margin 0.06
# a tap buffer with its wire to the chain, as clock_balance.tcl fitted it in run r25's third pass
set tap_slope 0.000157
set link_default 0.136

proc late_arrival {pin} {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "gate feed: no single timer pin $pin"
  }
  return [get_property $found arrival_max_rise]
}

proc is_feed_cell {name} {
  return [expr {[string match *_tap $name] || [string match *_clock_buffer $name] || [string match *_delay_* $name]
    || [string match *_balance_tap $name] || [string match clock_pin_buffer* $name] || [string match clock_slew_buffer* $name]}]
}

# The tree below the clk pad: registers by their nearest gate (or ungated), the gates on the ungated
# tree, and the ungated tree nets that can take a tap (a buffer drives them, fewer than eight loads, not
# a feed, chain or tap net). The divider register and the spare flops are left out, as in the skew check.
set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set mux [$block findInst u_core.u_div4_mux.u_mux]
set divider {}
foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [[$iterm getInst] getName]
  }
}
set registers {}
set gates {}
set taps {}
set queue [list [list $root ungated]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net domain
  set driver [$net getFirstOutput]
  if {$domain eq "ungated" && $driver ne "NULL" && [llength [$net getITerms]] - 1 < 8} {
    set driver_inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]] && ![is_feed_cell [$driver_inst getName]]} {
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net [late_arrival [$driver_inst getName]/[[$driver getMTerm] getName]] $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$name ne $divider && ![string match spare_* $name]} {
        dict lappend registers $domain [late_arrival $name/CLK]
      }
    } elseif {[string match sg13g2_slgcp* $master]} {
      if {$domain eq "ungated"} {
        lappend gates $inst
      }
      lappend queue [list [[$inst findITerm GCLK] getNet] $name]
    } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend queue [list [[$inst findITerm X] getNet] $domain]
    }
  }
}
set all {}
dict for {domain arrivals} $registers {
  lappend all {*}$arrivals
}
set low [tcl::mathfunc::min {*}$all]
set high [expr {$low + $budget - $margin}]
puts [format "gate feed: %d registers at %.3f to %.3f ns, window %.3f to %.3f ns" \
  [llength $all] $low [tcl::mathfunc::max {*}$all] $low $high]

set state [routed_state]
set masters [lindex $state 0]
remove_fillers
global_route -start_incremental
set moved 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gate_name [$gate getName]
  if {![dict exists $registers $gate_name]} continue
  set arrivals [dict get $registers $gate_name]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  if {$last <= $high} continue
  set shift [expr {$high - $last}]
  if {$first + $shift < $low + $margin} {
    puts [format "gate feed: %s registers at %.3f to %.3f ns, wider than the window, left as it is" $gate_name $first $last]
    continue
  }
  set prefix [string map {. _} $gate_name]_clock
  set tap [$block findInst ${prefix}_tap]
  set buffer [$block findInst ${prefix}_buffer]
  if {$tap eq "NULL" || $buffer eq "NULL"} {
    puts "gate feed: $gate_name has no feed of its own, left as it is"
    continue
  }
  set count 0
  while {[$block findInst ${prefix}_delay_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  set link $link_default
  if {$count} {
    set link [expr {([late_arrival ${prefix}_buffer/A] - [late_arrival ${prefix}_delay_1/A]) / $count}]
  }
  set tap_net [[$tap findITerm A] getNet]
  set tap_driver [$tap_net getFirstOutput]
  set tap_arrival [late_arrival [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]]
  lassign [$tap_driver getAvgXY] found tap_x tap_y
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
  set gate_arrival [late_arrival $gate_name/CLK]
  set wanted [expr {$gate_arrival + $shift}]
  set best {}
  set best_cost 1e9
  foreach candidate [concat [list [list $tap_net $tap_arrival $tap_x $tap_y]] $taps] {
    lassign $candidate net arrival x y
    set candidate_distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set base [expr {$gate_arrival + ($arrival - $tap_arrival) + $tap_slope * ($candidate_distance - $distance) / $dbu * 1.0}]
    for {set links 0} {$links <= $count} {incr links} {
      set estimate [expr {$base + ($links - $count) * $link}]
      set error [expr {$estimate - $wanted}]
      # late is worse than early: the window has room below the gate's first register
      set cost [expr {($error > 0 ? 3.0 * $error : -$error) + 0.00002 * $candidate_distance / $dbu}]
      if {$cost < $best_cost} {
        set best [list $net $x $y $links $estimate $error [expr {$candidate_distance / $dbu}] $arrival]
        set best_cost $cost
      }
    }
  }
  lassign $best net x y links estimate error best_distance net_arrival
  if {abs($error) > 0.1 || $estimate - $gate_arrival + $first < $low + $margin / 2} {
    puts [format "gate feed: %s left, the nearest tap misses by %+.3f ns" $gate_name $error]
    continue
  }
  puts [format "gate feed: %s %d registers %.3f to %.3f ns, shift %+.3f ns: tap on %s at %.3f ns, %.0f um, chain of %d buffers now %d, clock pin %.3f ns now about %.3f ns" \
    $gate_name [llength $arrivals] $first $last $shift [$net getName] $net_arrival $best_distance $count $links $gate_arrival $estimate]
  if {$net ne $tap_net} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    # the legalization locks every cell of an unchanged master, so a moved tap counts as a new cell
    dict unset masters [$tap getName]
  }
  set_chain $prefix [[$tap findITerm X] getNet] [$buffer findITerm A] $links $gate_x $gate_y
  incr moved
}
puts "gate feed: $moved gates moved"
if {!$moved} {
  puts "gate feed: database unchanged"
  exit
}

legalize_changed $masters
lassign [unroute_changed $state] touched rerouted
puts "gate feed: $touched cells added or moved, $rerouted nets routed again"
route_changed 5_6_gate_feed
write_db $::env(RESULTS_DIR)/5_route.odb
