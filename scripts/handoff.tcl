# OpenROAD passes no arguments to a Tcl script, so handoff.sh hands over the database, corner, SPEF (may
# be empty) and output folder in HANDOFF_DB, HANDOFF_CORNER, HANDOFF_SPEF and HANDOFF_DIR. HANDOFF_FULL=1
# also writes the LEF and the netlist.
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2

# one corner per session, since a generated clock takes the slow latency at every loaded corner
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}
lassign [dict get $suffixes $corner] stdcell io sram
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $sram_masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}

# functional mode; the mode files source each other by paths from the repository root
cd $root
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics: the SPEF handed in, else an extraction of the routed wires, else an estimate. The kit's
# extraction rules hold a single RC corner, so one extraction serves every corner.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
  if {$wired && $guided} break
}
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  set parasitics "extracted, [file tail $::env(HANDOFF_SPEF)]"
} elseif {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/teq_chip_extracted.spef
  read_spef $out/teq_chip_extracted.spef
  set parasitics "extracted here with [file tail $platform/rcx_patterns.rules]"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "handoff $corner parasitics $parasitics"

write_timing_model -library_name teq_chip_$corner -cell_name teq_chip $out/teq_chip_$corner.lib

if {[info exists ::env(HANDOFF_FULL)] && $::env(HANDOFF_FULL)} {
  write_abstract_lef -bloat_occupied_layers $out/teq_chip.lef

  # cells without function leave the netlist: fill, decap, antenna diodes, pad fillers, bond pads
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP|COVER|PAD_SPACER)} $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/teq_chip.v
}
