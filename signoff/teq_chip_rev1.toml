# Release 2.1: metal-only revision 1 on release 2.0's final database (eco/README.rst). The RTL, bench,
# constraints and crossings are the patched copy's in the revision's build folder.
include = ["signoff/teq_chip_rev1.limits.toml", "$build/project/signoff/teq_chip.coverage.toml", "$build/project/signoff/teq_chip.crossings.toml"]
design = "$build/design.json"
patience = 4

# the revision's build folder and release 2.0's, whose final database is the revision's start
[vars]
build = "build/teq_chip_rev1"
base = "build/teq_chip"
stage = "6_final"

[files]
# the patched RTL synthesized on its own, for the equivalence check
synth = "$build/synth/results/1_2_yosys.v"
odb = "$build/results/$stage.odb"
# the final GDS with density fill (Makefile)
gds = "$build/results/6_final_filled.gds"

# The extra rules (the maximal deck flat and the latch-up rules) ran single-threaded for over two
# hours on this die without ending, and a release leaves them out above 10,000 cells. The main,
# density and pad decks run on every sign-off.
[decks]
extra_rules = false

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["$build/project/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/project/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$build/project/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["$build/project/constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["$build/project/constraints/jtag.sdc"]

# board loads of the interface specification: 10 pF on the output bus and its clock, and 8 pF on the
# tri-state outputs, whose pad tables end at 10 pF
[[timing.port]]
name = "out_*"
load_ff = 10000

[[timing.port]]
name = "spi_miso"
load_ff = 8000

[[timing.port]]
name = "tdo"
load_ff = 8000

# port budgets of the modes that the specification's table leaves out
[[timing.port]]
name = "adc_*"
modes = ["capture", "mbist", "jtag"]
input_ns = [0.0, 55.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "out_*"
modes = ["mbist", "jtag"]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "out_*"
modes = ["capture"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "t*"
modes = ["shift", "capture", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan: lockup latches between the core and adc clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain across a change of clock tree while shifting"

[[inserted]]
hold = { scan_en = 0, "u_core.u_scan_mux0/S" = 0, "u_core.u_scan_mux1/S" = 0, "u_core.u_scan_mux2/S" = 0, "u_core.u_scan_mux3/S" = 0, "u_core.u_scan_mux4/S" = 0, "u_core.u_scan_mux5/S" = 0 }
stage = "layout"
reason = "scan flops, their stitching into the scan output buffers and the lockup latches are added after synthesis; functional mode holds scan_en low and the scan output muxes on the functional outputs"

# board loads on the output pads lie above the pads' Liberty limits (2.1 to 6.5 pF, 1.2 to 2.5 ns) and
# within their tables, which reach 15 pF for the bus and 10 pF for the tri-state pads
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data0/pad", "u_pad_out_data1/pad", "u_pad_out_data2/pad", "u_pad_out_data3/pad", "u_pad_out_valid/pad", "u_pad_out_start/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the board loads of the interface specification (10 pF on the output bus and out_clk, 8 pF on spi_miso and tdo) lie above the output pads' Liberty limits; their delay tables reach 15 pF and 10 pF"

# A metal-only revision keeps every cell of release 2.0 where it was, and the supply grid as drawn.
[frozen]
start = "$base/results/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "ports", "clock_tree", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 remakes only the metal and via masks below the supply grid; spare cells and a revision tie are connected by wiring alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 29 nets of the revision script's plan and the two held nets that the routing script freed where new
# wires met them (runs/eco_2_1.rst)
[[goal]]
figure = "nets_rerouted"
max = 31

# the power goal of release 2.0
[[goal]]
figure = "power_mw"
max = 65.8
