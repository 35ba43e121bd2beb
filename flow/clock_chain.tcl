# A chain of sg13g2_buf_2 from the net source to the input pin load, its buffers named <prefix>_delay_<n>
# and their wires <prefix>_link_<n>, since a netlist cannot give a cell and a wire one name. The chain
# keeps its buffers and grows or shrinks at its end, so that legal places stay put; a new buffer is
# placed at x y.
proc set_chain {prefix source load links x y} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${prefix}_delay_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  set output [expr {$count ? [$block findNet ${prefix}_link_$count] : $source}]
  $load disconnect
  for {} {$count > $links} {incr count -1} {
    set cell [$block findInst ${prefix}_delay_$count]
    set output [[$cell findITerm A] getNet]
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  for {} {$count < $links} {incr count} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_delay_[expr {$count + 1}]]
    set net [odb::dbNet_create $block ${prefix}_link_[expr {$count + 1}]]
    $net setSigType CLOCK
    [$cell findITerm A] connect $output
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output $net
  }
  $load connect $output
  return $count
}
