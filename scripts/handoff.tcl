# OpenROAD passes no arguments to a Tcl script, so handoff.sh hands over the database, corner, SPEF and
# output folder in HANDOFF_DB, HANDOFF_CORNER, HANDOFF_SPEF and HANDOFF_DIR. An empty HANDOFF_SPEF
# extracts the routed wires here. HANDOFF_FULL=1 also writes the LEF, the netlist and the pad map, and
# checks the scan chain definitions in HANDOFF_SCAN against the database.
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# One corner per session. With several corners loaded the generated clocks and the fast view take the
# slow corner's delays.
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] stdcell io sram
read_liberty $kit/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne "teq_chip"} {
  error "the database holds [$block getName], not teq_chip"
}
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $sram_masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}

# functional mode on the built tree, read from the repository root since the mode files source others
cd $root
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
if {$::env(HANDOFF_SPEF) ne ""} {
  set spef $::env(HANDOFF_SPEF)
} else {
  # The flow's setRC.tcl left a tenth of the kit's via resistances in the database, so the kit's
  # values from its technology LEF go back in before the extraction.
  set tech_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer NULL
  foreach line [split [read $tech_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $tech_lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $out/teq_chip_$corner.spef
  write_spef $spef
}
read_spef $spef

# Every routed net must take its parasitics from the SPEF, or the file belongs to another layout. Ports,
# pad outputs and dummy clock loads have no wires and stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unrouted 0
set missing {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]] getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend missing $name
  } else {
    incr unrouted
  }
}
if {[llength $missing]} {
  error "[llength $missing] routed drivers have no parasitics in $spef, the first [lindex $missing 0]"
}
puts "handoff $corner parasitics $spef, every routed net annotated, $unrouted drivers without wires"

write_timing_model -library_name teq_chip_$corner -cell_name teq_chip $out/teq_chip_$corner.lib
puts "handoff $corner liberty teq_chip_$corner.lib"

if {!$::env(HANDOFF_FULL)} {
  exit
}

write_abstract_lef -bloat_occupied_layers $out/teq_chip.lef

# Fill, decap, pad fillers and bond pads leave the netlist. Antenna diodes stay, because the SPEF
# connects them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/teq_chip.v
puts "handoff netlist teq_chip.v without [llength $physical] physical masters"

# pad map: bond pad centres from the die's lower left corner, by edge
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set rows {}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getType] ne "COVER"} continue
  set name [string range [$bond getName] [string length IO_BOND_] end]
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    error "bond pad [$bond getName] belongs to no pad instance"
  }
  set cell [[$pad getMaster] getName]
  if {[dict exists $supplies $cell]} {
    set signal [dict get $supplies $cell]
  } else {
    set signal [[[$pad findITerm pad] getNet] getName]
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list \
    west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}] \
    south [expr {$y - [$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu) - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list [lsearch {north east south west} $edge] $along $edge $signal $name $cell $x $y]
}
set file [open $out/pads.txt w]
puts $file [format "%-6s %-15s %-20s %-23s %9s %9s" edge signal pad cell x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row order along edge signal name cell x y
  puts $file [format "%-6s %-15s %-20s %-23s %9.1f %9.1f" $edge $signal $name $cell $x $y]
}
close $file
puts "handoff pad map pads.txt, [llength $rows] pads"

# every instance that the chain definitions name exists in this database with a scan or latch master
set instances 0
foreach path [lsort [glob -nocomplain $::env(HANDOFF_SCAN)/chain*.txt]] {
  set chain [open $path]
  set number 0
  foreach line [split [string trimright [read $chain] "\n"] "\n"] {
    incr number
    set fields [split $line]
    switch -- [lindex $fields 0] {
      scan_in - scan_out {
        if {[llength $fields] != 2 || [$block findBTerm [lindex $fields 1]] eq "NULL"} {
          error "[file tail $path]:$number names no port of the chip: $line"
        }
      }
      flop - lockup {
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL"} {
          error "[file tail $path]:$number names an instance that the database lacks: $line"
        }
        set pattern [expr {[lindex $fields 0] eq "flop" ? "sg13g2_sdf*" : "sg13g2_dll*"}]
        if {![string match $pattern [[$inst getMaster] getName]]} {
          error "[file tail $path]:$number is a [[$inst getMaster] getName]: $line"
        }
        incr instances
      }
      default {
        error "[file tail $path]:$number unparsed: $line"
      }
    }
  }
  close $chain
}
puts "handoff scan chains, $instances flops and latches found in the database"
