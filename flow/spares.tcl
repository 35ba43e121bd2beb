set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set ::spare_site [$site getWidth]
set ::spare_row [$site getHeight]
set ::spare_orients {}
foreach row [$block getRows] {
  dict set ::spare_orients [[$row getBBox] yMin] [$row getOrient]
}

# the IDCODE version ties, which join a group later
set ties [lsort [lmap inst [$block getInsts] {
  if {![string match u_core.u_tap.u_version.* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $ties] != 4} {
  utl::error FLW 930 "spares: [llength $ties] IDCODE version ties found, 4 expected"
}

# group contents: the flop row, then the gate row with the ties at its east end
set ::spare_rows {
  {flop sg13g2_dfrbp_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1}
  {nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1
   inv sg13g2_inv_1 a21oi sg13g2_a21oi_1 buf sg13g2_buf_1 tielo sg13g2_tielo tiehi sg13g2_tiehi}
}
set group_width 0
foreach row $::spare_rows {
  set width 0
  foreach {kind master} $row {
    incr width [[$db findMaster $master] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set tie_width 0
foreach name $ties {
  incr tie_width [[[$block findInst $name] getMaster] getWidth]
}
set half_width [expr {double($group_width / 2 + $tie_width + $::spare_site) / $dbu}]
set half_height [expr {2.0 * $::spare_row / $dbu}]

# macros with the edge that holds their signal pins
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set xs 0.0
  set ys 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set xs [expr {$xs + double($x) / $dbu}]
    set ys [expr {$ys + double($y) / $dbu}]
    incr pins
  }
  set pin_x [expr {$xs / $pins}]
  set pin_y [expr {$ys / $pins}]
  set edges [list west [expr {$pin_x - $left}] east [expr {$right - $pin_x}] \
    south [expr {$pin_y - $bottom}] north [expr {$top - $pin_y}]]
  lappend macros [list $inst $left $bottom $right $top [lindex [lsort -real -stride 2 -index 1 $edges] 0]]
}

# The macros stand one halo from the core edge, since MACRO_PLACE_HALO does not reach this step.
set halo 1e9
foreach macro $macros {
  lassign $macro inst left bottom right top
  set halo [expr {min($halo, $left - $core_left, $bottom - $core_bottom, $core_right - $right, $core_top - $top)}]
}
set keepout $::env(MACRO_KEEPOUT)

# Places to avoid, grown by half a group: every macro with its keep-out, and the halo along its pin
# edge, where the registers at the macro pins sit. The halo on the other edges holds ordinary rows.
set ::spare_zones {}
foreach macro $macros {
  lassign $macro inst left bottom right top edge
  lappend ::spare_zones [list [expr {$left - $keepout - $half_width}] [expr {$bottom - $keepout - $half_height}] \
    [expr {$right + $keepout + $half_width}] [expr {$top + $keepout + $half_height}]]
  switch $edge {
    west { set band [list [expr {$left - $halo}] $bottom $left $top] }
    east { set band [list $right $bottom [expr {$right + $halo}] $top] }
    south { set band [list $left [expr {$bottom - $halo}] $right $bottom] }
    north { set band [list $left $top $right [expr {$top + $halo}]] }
  }
  lassign $band band_left band_bottom band_right band_top
  lappend ::spare_zones [list [expr {$band_left - $half_width}] [expr {$band_bottom - $half_height}] \
    [expr {$band_right + $half_width}] [expr {$band_top + $half_height}]]
}
set ::spare_area [list [expr {$core_left + $half_width}] [expr {$core_bottom + $half_height}] \
  [expr {$core_right - $half_width}] [expr {$core_top - $half_height}]]

proc spare_allowed {x y} {
  lassign $::spare_area left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach zone $::spare_zones {
    lassign $zone left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# nearest allowed place, tried at the edges of the zones and of the area
proc spare_place {x y} {
  if {[spare_allowed $x $y]} {
    return [list $x $y]
  }
  set xs [list $x]
  set ys [list $y]
  foreach zone [concat $::spare_zones [list $::spare_area]] {
    lassign $zone left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set best {}
  set best_distance 1e9
  foreach candidate_x $xs {
    foreach candidate_y $ys {
      set distance [expr {hypot($candidate_x - $x, $candidate_y - $y)}]
      if {$distance < $best_distance && [spare_allowed $candidate_x $candidate_y]} {
        set best [list $candidate_x $candidate_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# grid of about 200 um over the core, less the points on a macro
set pitch 200.0
set columns [expr {max(1, round(($core_right - $core_left) / $pitch))}]
set rows [expr {max(1, round(($core_top - $core_bottom) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $rows}]
set grid {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$core_left + ($i + 0.5) * $step_x}]
    set y [expr {$core_bottom + ($j + 0.5) * $step_y}]
    set on_macro 0
    foreach macro $macros {
      lassign $macro inst left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    set place [spare_place $x $y]
    if {[llength $place]} {
      lappend grid $place
    }
  }
}

# Channels narrower than a grid step between facing macro edges get groups on their centre line, no
# more than a pitch apart, since a grid row or column may miss them.
set channels {}
foreach a $macros {
  lassign $a inst a_left a_bottom a_right a_top
  foreach b $macros {
    lassign $b inst b_left b_bottom b_right b_top
    set low [expr {max($a_left, $b_left)}]
    set high [expr {min($a_right, $b_right)}]
    set gap [expr {$b_bottom - $a_top}]
    if {$high > $low && $gap > 0 && $gap < $step_y} {
      set count [expr {int(ceil(($high - $low) / $pitch))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend channels [spare_place [expr {$low + ($k + 0.5) * ($high - $low) / $count}] [expr {$a_top + $gap / 2}]]
      }
    }
    set low [expr {max($a_bottom, $b_bottom)}]
    set high [expr {min($a_top, $b_top)}]
    set gap [expr {$b_left - $a_right}]
    if {$high > $low && $gap > 0 && $gap < $step_x} {
      set count [expr {int(ceil(($high - $low) / $pitch))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend channels [spare_place [expr {$a_right + $gap / 2}] [expr {$low + ($k + 0.5) * ($high - $low) / $count}]]
      }
    }
  }
}
set channels [lsearch -all -inline -not -exact $channels {}]

# a grid point that lands within half a step of a channel group is left out
set centres $channels
set grid_count 0
foreach place $grid {
  lassign $place x y
  set near 0
  foreach channel $channels {
    lassign $channel channel_x channel_y
    if {hypot($channel_x - $x, $channel_y - $y) < min($step_x, $step_y) / 2} {
      set near 1
    }
  }
  if {!$near} {
    lappend centres $place
    incr grid_count
  }
}

# Logic cells that the grid and channels leave farther from a group than half the grid's diagonal get
# more groups, the farthest cell first. These are the strips along the core edge and the halos on the
# macros' pin edges.
set reach [expr {hypot($step_x, $step_y) / 2}]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set covered 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    if {hypot($centre_x - $x, $centre_y - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend cells [list $x $y]
  }
}
set reach_count 0
while {[llength $cells]} {
  set farthest 0
  set farthest_distance -1
  for {set n 0} {$n < [llength $cells]} {incr n} {
    lassign [lindex $cells $n] x y
    set distance 1e9
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {min($distance, hypot($centre_x - $x, $centre_y - $y))}]
    }
    if {$distance > $farthest_distance} {
      set farthest $n
      set farthest_distance $distance
    }
  }
  set place [spare_place {*}[lindex $cells $farthest]]
  set cells [lreplace $cells $farthest $farthest]
  if {![llength $place]} continue
  lappend centres $place
  incr reach_count
  lassign $place centre_x centre_y
  set cells [lmap cell $cells {
    lassign $cell x y
    if {hypot($centre_x - $x, $centre_y - $y) <= $reach} continue
    set cell
  }]
}

# One group at a place: two rows on the rows and sites, locked so that detailed placement and repair
# work around them, every input on the group's own tie cells (the flop's reset high, the rest low),
# outputs left open.
proc spare_group {name x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_y [expr {[$core yMin] + (round((round($y * $dbu) - [$core yMin]) / double($::spare_row)) - 1) * $::spare_row}]
  set cells {}
  set counts {}
  foreach row $::spare_rows {
    set width 0
    foreach {kind master} $row {
      incr width [[$db findMaster $master] getWidth]
    }
    set cell_x [expr {[$core xMin] + int((round($x * $dbu) - $width / 2 - [$core xMin]) / $::spare_site) * $::spare_site}]
    foreach {kind master} $row {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      $inst setOrient [dict get $::spare_orients $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      lappend cells $inst
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $::spare_row
  }

  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  [[$block findInst ${name}_tiehi_0] findITerm L_HI] connect $high
  [[$block findInst ${name}_tielo_0] findITerm L_LO] connect $low
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
    }
  }
  return [concat $cells [list $high $low]]
}

set spares {}
set index 0
foreach centre $centres {
  lappend spares {*}[spare_group [format spare_%03d $index] {*}$centre]
  incr index
}

# Each IDCODE version tie goes beside the tie-high of the group nearest its load, so that a metal-only
# revision moves one connection per bit.
set beside {}
foreach name $ties {
  set tie [$block findInst $name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      lassign [$iterm getAvgXY] found load_x load_y
    }
  }
  set best {}
  set best_distance 1e9
  for {set n 0} {$n < [llength $centres]} {incr n} {
    lassign [lindex $centres $n] x y
    set distance [expr {hypot($x - $load_x / $dbu, $y - $load_y / $dbu)}]
    if {$distance < $best_distance} {
      set best $n
      set best_distance $distance
    }
  }
  set high [$block findInst [format spare_%03d_tiehi_0 $best]]
  lassign [$high getLocation] x y
  set x [expr {$x + [[$high getMaster] getWidth]}]
  foreach other [dict keys [dict filter $beside value $best]] {
    incr x [[[$block findInst $other] getMaster] getWidth]
  }
  dict set beside $name $best
  $tie setOrient [$high getOrient]
  $tie setLocation $x $y
  $tie setPlacementStatus LOCKED
  lappend spares $tie $net
  puts [format "spares: %s beside spare_%03d, %.0f um from its load" $name $best $best_distance]
}

puts [format "spares: %d groups of 13 cells, %d on a %.1f x %.1f um grid, %d in channels, %d for cells beyond %.1f um" \
  [llength $centres] $grid_count $step_x $step_y [llength $channels] $reach_count $reach]

# Every spare cell, tie net and version tie is dont_touch, so that repair neither sizes, buffers nor
# removes them. global_connect leaves dont_touch cells unpowered, so the supplies are joined first.
foreach object $spares {
  $object setDoNotTouch 0
}
global_connect
foreach object $spares {
  $object setDoNotTouch 1
}

# scan chains, which leave the spares out by name
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
