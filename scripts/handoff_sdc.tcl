# handoff.sh names the netlist, the constraint file to read and the file to write in HANDOFF_NETLIST,
# HANDOFF_SDC and HANDOFF_SDC_OUT, and may add a SPEF in HANDOFF_SPEF. The mode files source each other
# by paths from the repository root, so the session reads from there. write_sdc gives the constraints
# back as one file with each object resolved on the netlist. OpenSTA reads the views as an integrator
# does, with no LEF or database.
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# handoff.sh fails on any warning after this line
puts "reading the netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design teq_chip
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

cd $root
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
puts "handoff constraints [file tail $::env(HANDOFF_SDC_OUT)] written"
