# the same limits as teq_chip, for the metal-only revision 1 (release 2.1) on the release 2.0 database
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 130.208
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "clk_div4"
modes = ["func", "mbist", "jtag"]
period_ns = 34.722
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist", "jtag"]
period_ns = 34.722
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "*"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 55.0]
against = "pin"

[[timing.port]]
name = "adc_sync"
modes = ["func"]
input_ns = [0.0, 55.0]
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 14.0]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 14.0]
against = "pin"

[[timing.port]]
name = "out_start"
modes = ["func"]
output_ns = [0.0, 14.0]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "jtag"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "jtag"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "jtag"]
output_ns = [0.0, 40.0]
against = "pin"

[[goal]]
figure = "bench_iterations"
min = 5

[[goal]]
figure = "bench_latency_cycles"
max = 61500

# outline at RTL freeze: the frozen netlist at 53% core utilization, aspect ratio 1.28,
# core 2,652.00 x 2,075.22 um inside a 380 um pad ring on each side (9,686,832 um2)
[[goal]]
figure = "die_area_um2"
max = 9700000

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
