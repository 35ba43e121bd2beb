read_db $::env(REVISION_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "revision: error: $message"
  exit 1
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driver"
}

# shortest Manhattan distance in um from a point to the pins of a net, leaving out some pins
proc reach {net point {except {}}} {
  lassign $point x y
  set best 1e12
  foreach iterm [$net getITerms] {
    if {$iterm in $except} continue
    lassign [centre $iterm] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {$best / double($::dbu)}]
}

# a net through buffers back to the net that the first non-buffer drives
proc root_of {net} {
  while 1 {
    set inst [[driver_of $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# flops whose outputs reach a pin through combinational cells
proc sources_of {iterm depth} {
  set found {}
  set net [$iterm getNet]
  set inst [[driver_of $net] getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[sources_of $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# counters, the flops of their event pulses and their bit-0 flops
set counters {
  blocks        u_core.u_seq.ev_block_done
  overruns      u_core.u_seq.ev_overrun
  sync_errors   u_core.u_samp.sync_error
  adc_timeouts  u_core.u_samp.adc_timeout
  window_errors u_core.u_fe.window_error
}
set clear_roots {}
foreach {counter source} $counters {
  set prefix u_core.u_spi.u_count_$counter
  set flop [$block findInst "$prefix.count\\\[0\\\]\$_DFF_PN0_"]
  if {$flop eq "NULL"} {
    fail "bit-0 flop of $counter not found"
  }
  set d_pin [$flop findITerm D]
  set d_net [$d_pin getNet]

  # the old next state is NOR(count[0], clear) with clear taken from a buffer of the strobe
  set d_gate [[driver_of $d_net] getInst]
  set q_net [[$flop findITerm Q] getNet]
  set inputs [lmap input [$d_gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    $input getNet
  }]
  if {![string match sg13g2_nor2_* [[$d_gate getMaster] getName]] || [llength $inputs] != 2 || $q_net ni $inputs} {
    fail "$counter: the D pin's driver [$d_gate getName] is not NOR(count\[0\], clear)"
  }
  set clear_net [lindex [lsearch -all -inline -not -exact $inputs $q_net] 0]
  lappend clear_roots [[root_of $clear_net] getName]

  set event_flops [lmap inst [$block getInsts] {
    if {![string match "$source\$_DFF*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $event_flops] != 1} {
    fail "$counter: [llength $event_flops] event flops named $source"
  }
  set event_flop [lindex $event_flops 0]
  set event_net [[$event_flop findITerm Q] getNet]

  # the event flop must feed the counter's clock gate
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match "$prefix.u_cg_count.*" [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq "" || $event_flop ni [sources_of [$gate findITerm GATE] 6]} {
    fail "$counter: [$event_flop getName] does not reach the count's clock gate"
  }
  dict set found $counter [dict create flop $flop d_pin $d_pin d_net $d_net clear $clear_net event $event_net]
  puts [format "revision: %-13s flop %s D %s (%s) clear %s event %s" $counter [$flop getName] [$d_net getName] \
    [[$d_gate getMaster] getName] [$clear_net getName] [$event_net getName]]
}
if {[llength [lsort -unique $clear_roots]] != 1} {
  fail "the counters' clear inputs come from different nets: [lsort -unique $clear_roots]"
}
puts "revision: clear strobe [lindex $clear_roots 0], buffered to each counter"

# spare groups by their tie-high, and the two nearest to the bit-0 flops
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_tiehi_0$} [$inst getName] -> group]} {
    dict set groups $group [centre [$inst findITerm L_HI]]
  }
}
set xs 0
set ys 0
dict for {counter parts} $found {
  lassign [centre [dict get $parts d_pin]] x y
  incr xs $x
  incr ys $y
}
set mid_x [expr {$xs / 5}]
set mid_y [expr {$ys / 5}]
set ranked [lsort -real -index 1 [lmap {group point} $groups {
  lassign $point x y
  list $group [expr {hypot($x - $mid_x, $y - $mid_y) / $dbu}]
}]]
set nearest [lrange $ranked 0 1]
puts [format "revision: %d spare groups, nearest to the counters %s at %.1f um and %s at %.1f um" \
  [dict size $groups] {*}[join $nearest]]

# forms of next = old OR (clear AND event), each with the cells it takes
# mux:  mux2 (A0 old, A1 event, S clear)
# aoi:  a21oi (A1 clear, A2 event, B1 old), then inv
# nand: nand2 (clear, event), inv (old), nand2 of the two
set slots {}
foreach entry $nearest {
  set group [lindex $entry 0]
  foreach kind {mux2_0 a21oi_0 inv_0 nand2_0 nand2_1 inv_1} {
    if {[$block findInst ${group}_$kind] eq "NULL"} {
      fail "$group has no $kind"
    }
    foreach iterm [[$block findInst ${group}_$kind] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fail "${group}_$kind is already in use"
      }
    }
  }
  lappend slots [list $group mux] [list $group aoi] [list $group nand]
}

# estimated wire of a form for one counter: each new connection from the spare pin to the net's nearest pin
proc estimate {parts group form} {
  set block [ord::get_db_block]
  set d_pin [dict get $parts d_pin]
  switch $form {
    mux {
      set cell [$block findInst ${group}_mux2_0]
      set pins [list A0 d_net A1 event S clear]
      set out $cell
    }
    aoi {
      set cell [$block findInst ${group}_a21oi_0]
      set pins [list A1 clear A2 event B1 d_net]
      set out [$block findInst ${group}_inv_0]
    }
    nand {
      set cell [$block findInst ${group}_nand2_0]
      set pins [list A clear B event]
      set out [$block findInst ${group}_nand2_1]
      lappend pins inv_1 d_net
    }
  }
  set total 0.0
  set lines {}
  foreach {pin key} $pins {
    set net [dict get $parts $key]
    if {$pin eq "inv_1"} {
      set iterm [[$block findInst ${group}_inv_1] findITerm A]
    } else {
      set iterm [$cell findITerm $pin]
    }
    set length [reach $net [centre $iterm] [list $d_pin]]
    set total [expr {$total + $length}]
    lappend lines [format "%s/%s <- %s %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $length]
  }
  lassign [centre [output_of $out]] x y
  lassign [centre $d_pin] pin_x pin_y
  set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu)}]
  set total [expr {$total + $length}]
  lappend lines [format "%s -> D %.1f um" [[output_of $out] getName] $length]
  return [list $total $lines]
}

# the assignment of counters to forms with the least estimated wire
proc permutations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest [expr {$count - 1}]] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}
set names [dict keys $found]
set best {}
set best_total 1e12
set indices {}
for {set index 0} {$index < [llength $slots]} {incr index} {
  lappend indices $index
}
foreach order [permutations $indices 5] {
  set total 0.0
  foreach counter $names index $order {
    lassign [lindex $slots $index] group form
    set total [expr {$total + [lindex [estimate [dict get $found $counter] $group $form] 0]}]
  }
  if {$total < $best_total - 1e-6} {
    set best_total $total
    set best $order
  }
}

# The clear strobe reaches the counters through a tree of buffers, some of them already at the fanout
# limit of the constraints, so each counter's spare cell takes the nearest copy of the strobe with room for
# one more load.
set handle [open constraints/common.sdc]
set constraints [read $handle]
close $handle
if {![regexp {set_max_fanout\s+(\d+)} $constraints -> max_fanout]} {
  fail "no set_max_fanout in constraints/common.sdc"
}
proc loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}
set clear_copies [list [$block findNet [lindex $clear_roots 0]]]
for {set index 0} {$index < [llength $clear_copies]} {incr index} {
  foreach iterm [[lindex $clear_copies $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend clear_copies [[output_of $inst] getNet]
    }
  }
}
set added {}
foreach copy $clear_copies {
  dict set added [$copy getName] 0
}
puts "revision: [llength $clear_copies] copies of the clear strobe: [join [lmap copy $clear_copies {
  format %s/%d [$copy getName] [loads $copy]
}]]"
foreach counter $names index $best {
  lassign [lindex $slots $index] group form
  set pin [dict get {mux mux2_0/S aoi a21oi_0/A1 nand nand2_0/A} $form]
  lassign [split $pin /] kind pin_name
  set point [centre [[$block findInst ${group}_$kind] findITerm $pin_name]]
  set choice ""
  set choice_length 1e12
  foreach copy $clear_copies {
    if {[loads $copy] + [dict get $added [$copy getName]] >= $max_fanout} continue
    set length [reach $copy $point]
    if {$length < $choice_length} {
      set choice $copy
      set choice_length $length
    }
  }
  if {$choice eq ""} {
    fail "$counter: no copy of the clear strobe has room for another load"
  }
  dict incr added [$choice getName]
  dict set found $counter clear $choice
}

# plan
puts "revision: plan"
set best_total 0.0
foreach counter $names index $best {
  lassign [lindex $slots $index] group form
  lassign [estimate [dict get $found $counter] $group $form] total lines
  set best_total [expr {$best_total + $total}]
  dict set found $counter slot [list $group $form]
  puts [format "revision:   %-13s %s %-4s estimated wire %.1f um" $counter $group $form $total]
  foreach line $lines {
    puts "revision:     $line"
  }
}
puts [format "revision:   total estimated wire %.1f um" $best_total]

# connections
set changed {}
proc join_pin {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed [$net getName]
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set touched {}
foreach entry $nearest {
  foreach side {high low} {
    [$block findNet [lindex $entry 0]_$side] setDoNotTouch 0
  }
}
dict for {counter parts} $found {
  lassign [dict get $parts slot] group form
  set d_net [dict get $parts d_net]
  set clear [dict get $parts clear]
  set event [dict get $parts event]
  set next [new_net revision1_${counter}_next]
  switch $form {
    mux {
      set cells [list ${group}_mux2_0]
      foreach cell $cells { [[ord::get_db_block] findInst $cell] setDoNotTouch 0 }
      join_pin ${group}_mux2_0 A0 $d_net
      join_pin ${group}_mux2_0 A1 $event
      join_pin ${group}_mux2_0 S $clear
      join_pin ${group}_mux2_0 X $next
    }
    aoi {
      set cells [list ${group}_a21oi_0 ${group}_inv_0]
      foreach cell $cells { [[ord::get_db_block] findInst $cell] setDoNotTouch 0 }
      set inverse [new_net revision1_${counter}_next_n]
      join_pin ${group}_a21oi_0 A1 $clear
      join_pin ${group}_a21oi_0 A2 $event
      join_pin ${group}_a21oi_0 B1 $d_net
      join_pin ${group}_a21oi_0 Y $inverse
      join_pin ${group}_inv_0 A $inverse
      join_pin ${group}_inv_0 Y $next
    }
    nand {
      set cells [list ${group}_nand2_0 ${group}_inv_1 ${group}_nand2_1]
      foreach cell $cells { [[ord::get_db_block] findInst $cell] setDoNotTouch 0 }
      set both [new_net revision1_${counter}_clear_event_n]
      set old_n [new_net revision1_${counter}_old_n]
      join_pin ${group}_nand2_0 A $clear
      join_pin ${group}_nand2_0 B $event
      join_pin ${group}_nand2_0 Y $both
      join_pin ${group}_inv_1 A $d_net
      join_pin ${group}_inv_1 Y $old_n
      join_pin ${group}_nand2_1 A $both
      join_pin ${group}_nand2_1 B $old_n
      join_pin ${group}_nand2_1 Y $next
    }
  }
  set flop_pin [dict get $parts d_pin]
  $flop_pin disconnect
  $flop_pin connect $next
  foreach cell $cells { [[ord::get_db_block] findInst $cell] setDoNotTouch 1 }
  lappend touched {*}$cells
}

# IDCODE version bit 28: its load moves from the tie-low's net to the tie-high of the group beside it
set tie [$block findInst u_core.u_tap.u_version.u_bit0]
if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
  fail "version tie u_bit0 not found as a tie-low"
}
set tie_pin [output_of $tie]
set version_net [$tie_pin getNet]
set loads [lmap iterm [$version_net getITerms] {
  if {$iterm eq $tie_pin} continue
  set iterm
}]
lassign [centre $tie_pin] tie_x tie_y
set beside ""
set beside_distance 1e12
dict for {group point} $groups {
  lassign $point x y
  set distance [expr {hypot($x - $tie_x, $y - $tie_y) / $dbu}]
  if {$distance < $beside_distance} {
    set beside $group
    set beside_distance $distance
  }
}
if {$beside_distance > 20.0} {
  fail [format "no tie-high within 20 um of u_bit0, nearest %s at %.1f um" $beside $beside_distance]
}
set high [$block findNet ${beside}_high]
$high setDoNotTouch 0
$version_net setDoNotTouch 0
foreach iterm $loads {
  set length [reach $high [centre $iterm]]
  puts [format "revision:   version bit 28 load %s/%s from %s to %s, %.1f um from its nearest pin, tie-high %.1f um from u_bit0" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$version_net getName] [$high getName] $length $beside_distance]
  $iterm disconnect
  $iterm connect $high
}
lappend changed [$high getName]

# The tie-low keeps its net and ties the nearest low spare input of the group in place of the group's own
# tie-low, so that no cell is left without a connection.
set low [$block findNet ${beside}_low]
set input ""
set input_length 1e12
foreach iterm [$low getITerms] {
  if {![$iterm isInputSignal]} continue
  set length [reach $version_net [centre $iterm]]
  if {$length < $input_length} {
    set input $iterm
    set input_length $length
  }
}
if {$input eq ""} {
  fail "no spare input of $beside is tied low"
}
set cell [$input getInst]
$cell setDoNotTouch 0
$low setDoNotTouch 0
$input disconnect
$input connect $version_net
puts [format "revision:   %s/%s from %s to u_bit0's %s, %.1f um from u_bit0" [$cell getName] [[$input getMTerm] getName] \
  [$low getName] [$version_net getName] $input_length]
lappend changed [$low getName] [$version_net getName]
set removed {}
$cell setDoNotTouch 1
$low setDoNotTouch 1
$version_net setDoNotTouch 1
$high setDoNotTouch 1
foreach entry $nearest {
  foreach side {high low} {
    [$block findNet [lindex $entry 0]_$side] setDoNotTouch 1
  }
}

# no net that gained loads may pass the fanout limit, tie nets aside
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match sg13g2_tie* [[[[driver_of $net] getInst] getMaster] getName]]} continue
  if {[loads $net] > $max_fanout} {
    fail "[$net getName] drives [loads $net] loads, more than $max_fanout"
  }
}

# the nets whose wiring is made again
set changed [lsort -unique [lmap name $changed {
  if {[$block findNet $name] eq "NULL"} continue
  set name
}]]
set handle [open $::env(REVISION_NETS) w]
puts $handle [join $changed \n]
close $handle
set handle [open $::env(REVISION_REMOVED) w]
puts $handle [join $removed \n]
close $handle
puts "revision: [llength $changed] nets to route, [llength $removed] removed, [llength $touched] spare cells used"
foreach name $changed {
  set net [$block findNet $name]
  puts [format "revision:   %-50s %d pins" $name [llength [$net getITerms]]]
}

write_db $::env(REVISION_OUTPUT)
