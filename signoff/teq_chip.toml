include = ["signoff/teq_chip.limits.toml", "signoff/teq_chip.coverage.toml", "signoff/teq_chip.crossings.toml", "tb/extra_bench.toml"]
design = "design.json"
patience = 4

# the build folder and the stage that is judged, so that an earlier database can be read with -D
[vars]
build = "build/teq_chip"
stage = "6_final"

[files]
synth = "$build/results/1_2_yosys.v"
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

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

# Release 2.0 draws 15% less than release 1.1's 77.4 mW over the peak window (run r12).
[[goal]]
figure = "power_mw"
max = 65.8
