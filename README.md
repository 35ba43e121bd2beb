# Honeyguide-TEQ

Honeyguide-TEQ is the receive baseband of a short-range underwater acoustic
modem. It takes complex baseband samples from four hydrophones at 960 kS/s,
equalizes each 256-symbol QPSK block with a single-carrier turbo equalizer
(Doppler resampler and phase-locked loop, frequency-domain MMSE combiner with
soft interference cancellation, 16-state max-log BCJR decoder) over five
iterations, and sends the decoded bits out on a 4-bit bus with a forwarded
clock. It is one flat chip in IHP SG13G2 with 61 pads and 11 SRAM macros,
clocked at 115.2 MHz, with full scan, a JTAG TAP and memory BIST.

<img src="runs/routed_wires.png" width="420" alt="routed chip">

The routed chip of run `b14` (runs/back_end_7.rst): sample macros in two
columns at the bottom, FFT, spectrum and channel-estimate macros in two
columns at the top, the LLR macro on the east side, logic in the central band
and in the routing channel between the columns.

## Status

The design is **signed off**. Run `b14` was built by `make signoff` from a
fresh clone and an empty build folder, through routing, the routed clock
balancing and the routed repair, to the final GDS with seal ring and density
fill. `make signoff` at 62cb50a then ran the complete `signoff run
signoff/teq_chip.toml` on that build, which ended with **SIGNOFF PASS**, and
every project check passed in the same run. Setup, hold, slew and
capacitance are met in every mode at every corner, DRC and LVS pass on the
filled GDS, and the core clock skew lies within the budget that
doc/floorplan.rst derives (0.410 ns at the slow corner against 0.700 ns).
`signoff run --release` from the project's own folder, which also compares
the locked limits, passed on the same build (runs/signoff.rst).
`signoff/pending` is empty and has been removed.

RTL freeze: the RTL was frozen at commit e842952 and changed twice since,
each time with a reason from a routed timing report. At ee263a1 the BIST mask
pins were tied high (run `b7`), and at d7782c6 the output bus moved to
registers on the core clock that take each nibble one core cycle after
`out_clk` rises (output hold of run `b9`, -0.162 ns at the fast corner). The
RTL is frozen at d7782c6.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Iterations per data block | 5 at least | 5 | sign-off bench, `b14` at 62cb50a (RTL d7782c6) | met |
| Latency, last sample to last nibble | 61,500 cycles at most | 46,372 | sign-off bench, `b14` at 62cb50a (RTL d7782c6) | met |
| Setup, slow corner 1.08 V 125 C, 5% OCV, 260 ps | 0 ns in every mode | +0.264 ns (worst of all modes) | `b14` sign-off, 62cb50a | met |
| Hold, every corner, 50 ps | 0 ns in every mode | +0.093 ns (worst of all modes and corners); output hold met | `b14` sign-off, 62cb50a | met |
| Modes func, shift, capture, mbist, jtag | all closed | 105 of 105 slack items at slow, typical and fast | `b14` sign-off, 62cb50a | met |
| Port budgets (ADC 55 ns, outputs 14 ns, TAP 40 ns) | as stated | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 | `b14` sign-off, 62cb50a | met |
| Clock-pin slew at typical | 150 ps at most | met at every register clock pin | `b14` sign-off clocks, 62cb50a | met |
| Clock tree skew (doc/floorplan.rst) | core clock 0.70 / 0.49 / 0.35 ns at slow / typical / fast | 0.410 / 0.343 / 0.298 ns; adc_clk, clk_div4 and tck within budget | `scripts/check_final.py`, `b14` at 62cb50a | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 46 of 46 items; the output pads under their board loads are judged against their delay tables | `b14` sign-off electrical, 62cb50a | met |
| Core utilization | 53% | 52.8% | `scripts/check_final.py`, `b14` at 62cb50a | met |
| Core aspect ratio | 1.3 at most | 1.279 (2,653.92 x 2,075.22 um) | `scripts/check_final.py`, `b14` at 62cb50a | met |
| Die area (goal at RTL freeze) | 9,700,000 um2 at most | 9,692,300 um2 | `b14` sign-off goals, 62cb50a | met |
| Scan chains within 2% | 6 chains | 1,829 to 1,830 flops (0.05%), 52 lockup latches; shift simulation passes on every chain | `scripts/check_final.py`, `scripts/scan_sim.py`, `b14` at 62cb50a | met |
| Hold buffers | under 8% of cell area | 2.34% (2,383 cells) | `scripts/check_final.py`, `b14` at 62cb50a | met |
| Static IR drop | 2% per rail at 1.25 times the peak workload's power, which is 1.6% at its own power (doc/power.rst) | VDD 0.36% (4.3 mV), VSS 0.37% (4.5 mV) at 77.3 mW over the peak window, fed at the six pads of each rail | `b14` sign-off power and ir, 62cb50a | met |
| TM2.bR spacing | 5 um beside wide lines | 0 violations | `scripts/check_tm2.py`, `b14` filled GDS, 62cb50a | met |
| Memory BIST on the final netlist | pass and fail | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone | `scripts/mbist_sim.py`, `b14` at 62cb50a | met |
| No unknown control output after `rst_n` alone | four-state | 0 of 16 unknown | `scripts/reset_xsim.py`, `b14` at 62cb50a | met |
| RTL proof of the final netlist | every register | 7 of 7 items | `b14` sign-off rtl, 62cb50a | met |
| DRC and LVS on the filled GDS | no marker, clean | drc 3 of 3, lvs 27 of 27 | `b14` sign-off, 62cb50a | met |
| Bench coverage | 90% of lines and branches | 277 of 277 items | `b14` sign-off, 62cb50a | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 in control caught; 5 survivors listed below | `b14` sign-off, 62cb50a | met, survivors open |
| Gate-level bench | every run on both netlists | 24 of 24 | `b14` sign-off, 62cb50a | met |
| Cells | about 31,000 (estimate) | 80,919 logic cells, buffers and ties aside (one butterfly); ceiling 93,000 | `b14` sign-off size, 62cb50a | recorded |

Figures come from run `b14`: the flow ran from a fresh clone of b07ceae,
and `make signoff` ran the sign-off command and the project's checks at
62cb50a, which changes the record and the pending list only, so make rebuilt
nothing up to the routed database. The clone lay outside the project's usual
folder, where the command finds no locked limits, so `lock` had no verdict in
that run; the release run from the project's folder compared them and
passed. At 0230bc3 the reroute steps of the routed repair and the clock
balancing moved into shared procedures; both scripts, run again on their
trial inputs, wrote byte-identical databases (runs/back_end_7.rst). The run
records are `runs/back_end_7.rst` and `runs/signoff.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `teq_chip` (pads) around `teq_core` |
| `tb/` | self-checking top-level bench and its test plan, `tb/README.rst` |
| `model/` | bit-exact reference model in Python, and the generator of the bench's vectors |
| `tests/cases/` | vectors written by the model and the unit tests, and bad inputs of the project's checks |
| `tests/unit/` | unit tests of the RTL units against their own fixed-point goldens |
| `tests/netlist/` | benches and cell models of the gate-level scan, BIST and reset simulations |
| `doc/` | specification (`doc/spec/`), interface, design review, floorplan, power, integration |
| `constraints/` | SDC by mode: func, shift, capture, mbist, jtag, and the flow's own |
| `flow/`, `Makefile` | synthesis, pads, floorplan, macros, power grid, scan, clock tree, hold and routing scripts on ORFS |
| `scripts/` | the project's checks, the gate-level simulations, hand-off views, layout pictures |
| `signoff/` | sign-off configuration, the locked limits, crossings and the pending list |
| `runs/` | table of runs, run records, layout pictures |

## Running

CI (`bash .ci/run` from a fresh clone with an empty HOME) passed at commit
48c1456 in 13 min 12 s. Later commits change documents only.

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the sign-off bench, coverage and mutants (`signoff run
signoff/teq_chip.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through global placement with its gate
(unconstrained endpoints, unmatched SDC names, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan
check `scripts/check_floorplan.py`.

`make signoff` builds `build/teq_chip` from the checkout to the final GDS
with density fill (1 h 53 min on 8 threads on run `b14`, the routed clock
balancing and both routed repair passes included) and runs the sign-off
command (about 45 minutes) and the project's own checks: `scripts/check_final.py` (utilization, aspect ratio,
chains, hold-buffer area, clock insertion and skew of each tree at three
corners, macro clock advance), `scripts/check_tm2.py`, `scripts/scan_sim.py`,
`scripts/mbist_sim.py` and `scripts/reset_xsim.py`. `make handoff`, run after
`make signoff` on the same build, writes the hand-off views (filled GDS, LEF,
Liberty at three corners, netlist, SPEF at three corners from the sign-off's
extraction, SDC by mode, scan chains and the test pin map) into
`build/teq_chip/handoff` (doc/integration.rst).

Tools: the `signoff` command installed on the machine is the project's
sign-off and is required. OpenROAD with ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), OpenSTA (`sta`, with OpenROAD), Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`
are required as installed. `build/` may be a link to a cache folder; it is
never committed.

## Open items

Nothing fails, so `signoff/pending` is gone. These remain open, in order
of weight:

- The output bus registers are on the core clock with a multicycle to
  `out_clk`, backed by a bench assertion; a second divider flop one core
  cycle after `clk_div4` would give the same pin timing with no exception
  (doc/design_review.rst, C2).
- In RTL simulation the output stage sees the core registers as they are
  after the clock edge that raises `clk_div4` (the divided clock changes in
  the same time step), while the netlist sees them as before it. A `send` on
  that edge reaches the pins four cycles earlier in RTL than in the netlist.
  Both lie within the stated latency limits, and the gate-level bench passes.
- Five mutants of the sign-off draw survive (the bars are met): `seq_top`
  (a bit of the iteration age sum), `map_soft` (an LLR of -128), `adc_capture`
  (words before the first sync), `samp_top` (a request bit) and the ADC toggle
  synchronizer. tb/README.rst gives, for each, why no stimulus at the pins or
  registers can show it; none has a killing test.
- The routed repair sizes its new buffers by rule, since the nets that a
  repair creates have no parasitics in its session; its second pass and the
  sign-off read them on extracted wires (runs/back_end_6.rst).
- Macro and pad pins lie off the routing tracks in x (the SRAM pin pitch is
  no multiple of the track pitch). The routed repair works with them, and
  snapping y and the north and south pads was checked on a floorplan but is
  not in the flow (runs/back_end_5.rst).
- The core clock tree meets its skew budget only after the routed clock
  balancing (`flow/clock_balance.tcl`), which re-hangs whole subtrees on the
  routed database. It chooses tap nets with a delay estimate read from one
  run (0.115 ns plus 0.135 ns per mm), and its second pass corrects what the
  first misses. The tree step itself still leaves 1.1 ns of spread at the
  slow corner (runs/back_end_7.rst). The step does not remove a tree buffer
  whose only load it moves away: in `b14`, `clkbuf_3_2_2_core_clk_regs`
  drives an empty net (the one extra driver without wires in the hand-off
  log). It costs one clock buffer's input load and serves no function.
- The macro-pin step of the routed repair types in the macros' slow Liberty
  limits (64 fF, 0.595 ns) instead of reading them from the Liberty.
