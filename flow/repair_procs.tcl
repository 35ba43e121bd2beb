# cell masters by instance name, taken before a repair
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize after a repair, moving only new and resized cells. A resized cell keeps its origin and may
# overlap a neighbour until it is legalized, so every placed cell whose master is unchanged is locked
# for the duration.
proc legalize_changed {masters} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Extraction of the routed wires with the flow's rules, written once for each corner at 1.12 times
# nominal resistance and capacitance (slow) and 0.88 times (fast). OpenRCX encodes every wire of the
# database anew and drops the router's patches, so the router must never run after it in the same
# session (DRT-1010 on the access stubs at off-grid pins). Each adjust_rc scales the extracted values
# afresh, and a second extraction in one session gave 0.79 times nominal at the fast corner, so a
# session extracts once.
proc write_corner_spefs {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set files {}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    dict set files $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
  }
  return $files
}
