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

# Extraction of the routed wires with the flow's rules, written once for each corner of the session at
# 1.12 times nominal resistance and capacitance (slow), nominal (typ) and 0.88 times (fast). OpenRCX
# encodes every wire of the database anew and drops the router's patches, so the router must never run
# after it in the same session (DRT-1010 on the access stubs at off-grid pins). Each adjust_rc scales
# the extracted values afresh, and a second extraction in one session gave 0.79 times nominal at the
# fast corner, so a session extracts once.
proc write_corner_spefs {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set files {}
  foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    if {$corner ni $::env(CORNERS)} continue
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    dict set files $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
  }
  return $files
}

# pins of a net by instance and pin name
proc connections {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# cell masters, places and net connections as routed, taken before an edit
proc routed_state {} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [connections $net]
  }
  return [list [cell_masters] $places $pins]
}

# Nets on added, resized or moved cells, and nets whose pins changed since routed_state, lose their wires
# so that the incremental route takes them again. Returns the number of such cells and of such nets.
proc unroute_changed {state} {
  lassign $state masters places pins
  set block [ord::get_db_block]
  set dirty {}
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} continue
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins $name] || [dict get $pins $name] ne [connections $net]} {
      dict set dirty $name $net
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $touched [dict size $dirty]]
}

# the incremental route to its end, antenna repair and fill, with reports named by the stage
proc route_changed {stem} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
