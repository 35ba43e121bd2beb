# Port budgets follow the built tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(TEQ_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(MACRO_CLOCK_ADVANCE)

# arrival of a pin at the slow corner
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The ungated core clock tree below the clk pad: each net with its driver, arrival and load count.
proc clock_taps {root dbu} {
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    # the project's own feeds are no taps, nor is a net of the builder's tree for the clock gates, which
    # empties once the gates are fed anew
    if {![has_registers_below $net]} continue
    if {$driver eq "NULL" || [string match *_clock_buffer [[$driver getInst] getName]]
        || [string match *_clock_tap [[$driver getInst] getName]]
        || [string match *_clock_delay_* [[$driver getInst] getName]]} continue
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [late_arrival $name] $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $taps
}

# whether a register clock pin lies below a net, through clock buffers only
proc has_registers_below {root} {
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        return 1
      }
      if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# register clock pins below a net, through clock buffers only
proc register_arrivals {root} {
  set arrivals {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match sg13g2_*df* $master]} {
        lappend arrivals [late_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $arrivals
}

# A feed buffer reaches its tree net through a second buffer beside the net's driver, so that the tree
# sees a short stub. Hung straight on the tree, the macro feeds put 0.44 pF on a second-level net in run
# b11 and delayed every register below it by up to 0.6 ns.
proc hang {buffer tap dbu} {
  set block [ord::get_db_block]
  lassign $tap net arrival loads x y
  regsub {_buffer$} [$buffer getName] {_tap} name
  set tap_buffer [$block findInst $name]
  if {$tap_buffer eq "NULL"} {
    set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set feed [odb::dbNet_create $block ${name}_feed]
    $feed setSigType CLOCK
    [$tap_buffer findITerm X] connect $feed
    [$buffer findITerm A] connect $feed
  } else {
    [$tap_buffer findITerm A] disconnect
  }
  [$tap_buffer findITerm A] connect $net
  $tap_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap_buffer setPlacementStatus PLACED
}

set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]

proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
}

# The builder drove 16 buffers straight from the roots of the tck tree and of u_work0's read branch in
# run b17, against the kit's fanout limit of 8. The loads of a clock net with more than eight, taken in
# order along x, go in equal groups of at most eight to new buffers of the driver's size at the centre
# of each group.
proc split_clock_fanout {dbu} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {![is_clock_net $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] > 8} {
      lappend nets [list $net $driver [lsort -integer -index 1 $loads]]
    }
  }
  foreach entry $nets {
    lassign $entry net driver loads
    set master [[$driver getInst] getMaster]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      # a netlist cannot give a cell and a wire one name
      set name [[$driver getInst] getName]_split_$group
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set xs {}
      set ys {}
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $output
        lappend xs $x
        lappend ys $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
    }
    puts "cts: [$net getName] split, [llength $loads] loads on $groups buffers"
  }
}

# The builder puts a buffer on its branch point and legalises it out of a macro's blockage. In run b17
# the leaf buffers of the spec wrappers' banks stood 160 um below their registers, across the macro,
# and 31 clock pins had a slew of up to 234 ps at the typical corner. A buffer that drives registers
# alone moves to the centre of its registers when it stands more than 40 um from it, and the builder's
# dummy loads on its net go with it.
proc centre_leaf_buffers {dbu} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![is_clock_net $net]} continue
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set output [$load getFirstOutput]
      if {[string match sg13g2_*df* $load_master] || [string match sg13g2_dll* $load_master]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      } elseif {[regexp {^sg13g2_(buf|inv)_} $load_master] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
        lappend dummies $load
      } else {
        set leaf 0
        break
      }
    }
    if {!$leaf || ![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) <= 40 * $dbu} continue
    foreach cell [list $inst {*}$dummies] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  puts "cts: $moved leaf buffers moved to their registers"
}

# buffers of the gates' old tree that now drive nothing
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || ![is_clock_net $output]} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

split_clock_fanout $dbu
centre_leaf_buffers $dbu
estimate_parasitics -placement

# A register left on an upper net of the tree, far from its driver, sees a slow clock edge (433 ps at
# the typical corner in run b7, 205 ps at 184 um in run b17). It gets a buffer of its own beside it
# when it stands more than 100 um from the driver.
set count 0
foreach net [$block getNets] {
  if {![is_clock_net $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] && ![string match sg13g2_dll* $master]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu} continue

    # the timer names the pin without the netlist's escapes
    set pin_name [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
    set load {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[string map {\\ {}} [get_full_name $pin]] eq $pin_name} {
        set load $pin
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_pin_buffer
    incr count
  }
}
puts "cts: $count register clock pins given a buffer"
estimate_parasitics -placement

# Clock gates. The builder hangs the gates on a tree of their own and builds a tree behind each, so the
# gated registers arrived up to 1.3 ns ahead of the ungated ones at the slow corner in run b9. Each gate
# is fed instead by a tap buffer hung on the ungated tree, a chain of sg13g2_buf_2 beside the gate and
# a feed buffer that drives the gate's clock pin. Release 2.0's 44 new gates sit behind one or two tree
# levels of their own, against up to fifteen behind the unit gates, and hanging each straight on the
# tree net whose arrival suits it left the light branches 0.9 ns early in run b17: the late nets of the
# ungated tree already drive eight loads. The chain supplies that delay instead, in steps of one
# buffer, and each pass corrects its length by the branch's measured error, which leaves every other
# branch as it was. A branch is judged by the middle of its earliest and latest register, against the
# middle of the ungated registers, since the spread of all registers is what the skew budget bounds.
proc midrange {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# The gates that the clk pad reaches through the builder's buffers.
set gates {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      lappend gates $inst
    } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

source $::env(PROJECT_ROOT)/flow/clock_chain.tcl

# Feed of one gate: tap buffer on the tap net, then the chain, then the feed buffer beside the gate.
proc feed_gate {gate tap_net links dbu} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [string map {. _} [$gate getName]]_clock
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set buffer [$block findInst ${name}_buffer]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_tap]
    set feed [odb::dbNet_create $block ${name}_feed]
    $feed setSigType CLOCK
    [$tap findITerm X] connect $feed
  } else {
    set tap [$block findInst ${name}_tap]
    set feed [[$tap findITerm X] getNet]
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $tap_net
  lassign [[$tap_net getFirstOutput] getAvgXY] found x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED

  set_chain $name $feed [$buffer findITerm A] $links $gate_x $gate_y
}

# Tap for a wanted arrival at the gate's clock pin: the nearest ungated net with a free load, where a
# net that needs a longer chain counts as farther, by 600 um for each ns of chain. The two buffers with
# their wire are taken as 0.20 ns and 0.4 ns per mm at the slow corner.
proc choose_tap {taps x y wanted link_delay} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival loads tap_x tap_y
    if {$loads >= 8} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set chain [expr {$wanted - $arrival - 0.20 - 0.0004 * $distance}]
    set cost [expr {0.0005 * $distance + ($chain < -0.5 * $link_delay ? 10.0 - $chain : 0.3 * $chain)}]
    if {$cost < $best_cost} {
      set best [list $net [expr {max(0, round($chain / $link_delay))}]]
      set best_cost $cost
    }
  }
  return $best
}

# The unit gate of the front end drives 2,775 registers through fifteen levels, and its branch arrived
# 0.4 ns after the reference even from the earliest tap in tree-step trial c6 on run b17's placement
# (runs/clock_2_0.rst). The
# ungated registers, and the taps below them, are then delayed by a chain of sg13g2_buf_2 at the input
# of the register tree's root buffer, so that every other branch can meet that branch.
proc delay_ungated {links} {
  set block [ord::get_db_block]
  set regs [$block findNet core_clk_regs]
  if {![info exists ::ungated_root_buffer]} {
    foreach iterm [$regs getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
        set ::ungated_root_buffer [[$iterm getInst] getName]
      }
    }
  }
  if {![info exists ::ungated_root_buffer]} {
    error "cts: no root buffer of the register tree on core_clk_regs"
  }
  set root_buffer [$block findInst $::ungated_root_buffer]
  lassign [$root_buffer getLocation] x y
  set count [set_chain core_clock $regs [$root_buffer findITerm A] $links $x $y]
  puts "cts: ungated registers delayed by $count chain buffers"
}

# Balancing passes. Each measures every branch against the reference and corrects its chain, or finds
# a new tap where the chain would leave 0 to 20 buffers; with legalize set, the new buffers are
# legalised before the next measurement. State shared between the passes is global, since the flow
# sources this script inside a procedure.
set ::link_delay 0.11
set ::ungated_links 0
set ::links_of {}
set ::tap_of {}
set ::gate_list $gates
set ::clock_root $root
proc balance_gates {passes legalize dbu} {
  global link_delay links_of tap_of gate_list clock_root ungated_links
  foreach pass $passes {
    set reference [midrange [register_arrivals $clock_root]]
    set taps [clock_taps $clock_root $dbu]
    set worst 0.0
    set changed 0
    # every branch is measured before any is changed, since a changed feed has no parasitics until the
    # next estimate and misleads the timer
    set errors {}
    foreach gate $gate_list {
      set gated [register_arrivals [[$gate findITerm GCLK] getNet]]
      if {[llength $gated]} {
        dict set errors [$gate getName] [list [expr {[midrange $gated] - $reference}] [late_arrival [$gate getName]/CLK]]
      }
    }
    # A branch that stays late with no chain on a tap above the register tree's root buffer, from pass 3
    # on, delays the ungated registers instead. A late branch on a lower tap moves with them, and is
    # given an earlier tap.
    set late 0.0
    dict for {name entry} $errors {
      if {[dict exists $links_of $name] && [dict get $links_of $name] == 0
          && [[dict get $tap_of $name] getName] in {core_clk core_clk_regs}} {
        set late [expr {max($late, [lindex $entry 0])}]
      }
    }
    if {!$legalize && $pass >= 3 && $late > 0.1} {
      incr ungated_links [expr {round($late / $link_delay)}]
      delay_ungated $ungated_links
      estimate_parasitics -placement
      continue
    }
    foreach gate $gate_list {
      set name [$gate getName]
      if {![dict exists $errors $name]} continue
      lassign [dict get $errors $name] error clock_arrival
      set worst [expr {max($worst, abs($error))}]
      set tap {}
      if {[dict exists $links_of $name]} {
        if {abs($error) <= 0.04} continue
        set links [expr {[dict get $links_of $name] - round($error / $link_delay)}]
        if {$links >= 0 && $links <= 20} {
          set tap [list [dict get $tap_of $name] $links]
        }
      }
      if {![llength $tap]} {
        # a new tap, for the arrival at the gate's clock pin that would put the branch on the reference
        set wanted [expr {$clock_arrival - $error}]
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        set tap [choose_tap $taps [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $wanted $link_delay]
        if {![llength $tap]} {
          error "cts: no tap for $name"
        }
        set index [lsearch -exact -index 0 $taps [lindex $tap 0]]
        lset taps $index 2 [expr {[lindex $taps $index 2] + 1}]
      }
      lassign $tap tap_net links
      feed_gate $gate $tap_net $links $dbu
      dict set links_of $name $links
      dict set tap_of $name $tap_net
      incr changed
      puts [format "cts: pass %d gate %-44s error %+.3f ns, tap %s, %d chain buffers" \
        $pass $name $error [$tap_net getName] $links]
    }
    puts [format "cts: pass %d reference %.3f ns, worst branch error %.3f ns, %d gates fed anew" \
      $pass $reference $worst $changed]
    remove_idle_buffers
    if {$legalize} {
      detailed_placement
    }
    estimate_parasitics -placement

    # the delay of one chain buffer, as measured
    set delays {}
    foreach gate $gate_list {
      set name [string map {. _} [$gate getName]]_clock
      set links [dict get $links_of [$gate getName]]
      if {$links > 0} {
        lappend delays [expr {([late_arrival ${name}_buffer/A] - [late_arrival ${name}_delay_1/A]) / $links}]
      }
    }
    if {[llength $delays]} {
      set link_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      puts [format "cts: pass %d chain buffer delay %.3f ns" $pass $link_delay]
    }
    if {!$changed} break
  }
}


# earliest and latest register of the core clock
proc core_spread {label} {
  global gate_list clock_root
  set spread [register_arrivals $clock_root]
  foreach gate $gate_list {
    lappend spread {*}[register_arrivals [[$gate findITerm GCLK] getNet]]
  }
  puts [format "cts: %s, registers of the core clock from %.3f to %.3f ns at the slow corner" \
    $label [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

balance_gates {1 2 3 4 5 6 7 8} 0 $dbu
core_spread "balanced on the placement"

# The divider's register that drives the clock mux stays where the tree builder put it. Its tree feeds
# the out_clk pad alone, whose bus registers run on clk and change a core cycle after out_clk rises.
set mux [$block findInst u_core.u_div4_mux.u_mux]
puts [format "cts: clock mux inputs %.2f and %.2f ns, core registers %.2f ns" \
  [late_arrival [$mux getName]/A0] [late_arrival [$mux getName]/A1] [median [register_arrivals $root]]]

remove_idle_buffers
estimate_parasitics -placement
foreach gate $gates {
  set gated [register_arrivals [[$gate findITerm GCLK] getNet]]
  puts [format "cts: gate %-28s gated median %.2f ns, ungated median %.2f ns" \
    [$gate getName] [median $gated] [median [register_arrivals $root]]]
}
set taps [clock_taps $root $dbu]

# Each macro gets a buffer of its own next to the registers at its pins. The buffer hangs, through a tap
# buffer, on the tree net whose arrival lies MACRO_CLOCK_ADVANCE ahead of those registers, since the
# macro inputs hold about 1 ns at the slow corner against a register clock-to-output of 0.3 ns. A near
# net wins over a far one by 0.5 ns per mm, and a net that already drives eight pins is never chosen.
set pins_of {}
foreach entry $::macro_clock_pins {
  lassign $entry inst iterm
  dict lappend pins_of [$inst getName] $iterm
}
set buffer_delay 0.6
dict for {macro iterms} $pins_of {
  set inst [$block findInst $macro]
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {![string match sg13g2_*df* [[$register getMaster] getName]]} continue
      lappend arrivals [late_arrival [$register getName]/CLK]
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $arrivals]
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count / double($dbu)}]
  set target [expr {$registers - $advance - $buffer_delay}]

  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival loads tap_x tap_y
    if {$loads >= 8} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  set net [lindex $best 0]
  # a netlist cannot give a cell and a wire one name
  set name [string map {. _} $macro]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  hang $buffer $best $dbu
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lset taps [lsearch -exact -index 0 $taps $net] 2 [expr {[lindex $best 2] + 1}]
  set ::macro_tap($macro) [list [$net getName] $registers $count]
}



# Legalising the new buffers moves them by up to some tens of um. The branches are measured again on
# legal places and their chains corrected.
detailed_placement
estimate_parasitics -placement
balance_gates {9 10 11} 1 $dbu
core_spread "balanced on legal places"

# advance measured on the new taps, once the buffers are legal
global_connect
detailed_placement
estimate_parasitics -placement
dict for {macro iterms} $pins_of {
  lassign $::macro_tap($macro) tap registers count
  set clock [late_arrival $macro/[[[lindex $iterms 0] getMTerm] getName]]
  puts [format "cts: %-36s clock %.2f ns, %4d registers %.2f ns, advance %.2f ns, tap %s" \
    $macro $clock $count $registers [expr {$registers - $clock}] $tap]
}

# timing repair on the built tree, setup first, then hold with the flow's margin
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
