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

The routed chip of run `b6` (runs/back_end_3.rst): sample macros in two
columns at the bottom, FFT, spectrum and channel-estimate macros in two
columns at the top, the LLR macro on the east side, logic in the central band
and in the routing channel between the columns.

## Status

The design is **not signed off**. The whole chip has been taken from RTL to a
routed, filled GDS with seal ring (run `b6`), and one complete
`signoff run signoff/teq_chip.toml` has ended on it with the verdict
**VERDICT**. Function, logic, layout and power checks pass; setup in the
functional modes, output hold at the fast corner, electrical limits, clock
slew and port skew, the RTL proof and the deck results listed below are open.
Every failing item stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit e842952. Later RTL changes need a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Iterations per data block | 5 at least | 5 | sign-off bench, run `b6` sign-off (RTL e842952) | met |
| Latency, last sample to last nibble | 61,500 cycles at most | 46,373 | sign-off bench, e842952 | met |
| Setup, slow corner 1.08 V 125 C, 5% OCV, 260 ps | 0 ns in every mode | func, mbist, jtag, capture -1.53 ns (164 endpoints); shift +2.08 ns | `b6` sign-off | open |
| Hold, slow and fast, 50 ps | 0 ns in every mode | +0.28 ns slow; fast -0.13 ns at `out_valid`, 3 output pins (func, mbist, jtag) | `b6` sign-off | open |
| Modes func, shift, capture, mbist, jtag | all closed | all timed at slow, typical and fast; capture output setup -2.47 ns | `b6` sign-off | open |
| Port budgets (ADC 55 ns, outputs 14 ns, TAP 40 ns) | as stated | sdc 49 of 49, constrained | `b6` sign-off | met in the SDC |
| Core utilization | 53% | 52.5% | `scripts/check_final.py`, `b6` | met |
| Core aspect ratio | 1.3 at most | 1.279 (2,610.24 x 2,041.20 um) | `scripts/check_final.py`, `b6` | met |
| Scan chains within 2% | 6 chains | 1,628 to 1,629 flops (0.06%), 40 lockup latches; shift simulation passes on every chain | `scripts/check_final.py`, `scripts/scan_sim.py`, `b6` | met |
| Hold buffers | under 8% of cell area | 2.56% (2,421 cells) | `scripts/check_final.py`, `b6` | met |
| Static IR drop | 1.6% at the peak workload | VDD 0.32%, VSS 0.27% at 64.9 mW over the peak window, fed at the six pads of each rail | `b6` sign-off power and ir | met |
| TM2.bR spacing | 5 um beside wide lines | 0 violations | `scripts/check_tm2.py`, `b6` GDS | met |
| Memory BIST on the final netlist | pass and fail | clean run passes; a stuck bit fails its macro alone | `scripts/mbist_sim.py`, `b6` | met |
| No unknown control output after `rst_n` alone | four-state | 0 of 16 unknown | `scripts/reset_xsim.py`, `b6` | met |
| Bench coverage | 90% of lines and branches | 99.2% lines, 98.7% branches | `b6` sign-off | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% (no survivor; the rest proved equivalent) | `b6` sign-off | met |
| Gate-level bench | every run on both netlists | 24 of 24, from three random starts and all ones | `b6` sign-off | met |
| Cells | about 31,000 (estimate) | 78,052 logic cells (one butterfly); ceiling 93,000 | `b6` sign-off size | recorded |

Sign-off figures come from `signoff run signoff/teq_chip.toml --out
build/signoff` on run `b6` at commit 867728a of the configuration (RTL
e842952, flow scripts 0ece6a8); the project's own checks ran on the same
build. The reasons behind each open item and the next steps are in
`runs/back_end_3.rst` and `runs/signoff.rst`.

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

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the sign-off bench, coverage and mutants (`signoff run
signoff/teq_chip.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through global placement with its gate
(unconstrained endpoints, unmatched SDC names, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan
check `scripts/check_floorplan.py`.

`make signoff` builds `build/teq_chip` from the checkout to the final GDS
(about 90 minutes on 8 threads) and runs the sign-off command and the
project's own checks: `scripts/check_final.py` (utilization, aspect ratio,
chains, hold-buffer area, clock insertion and macro clock advance),
`scripts/check_tm2.py`, `scripts/scan_sim.py`, `scripts/mbist_sim.py` and
`scripts/reset_xsim.py`. `make handoff` writes the hand-off views (GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC by mode, scan chains and the
test pin map) into `build/teq_chip/handoff`.

Tools: the `signoff` command installed on the machine is the project's
sign-off and is required. OpenROAD with ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`
are required as installed. `build/` may be a link to a cache folder; it is
never committed.

## Open items

The items that fail stand in `signoff/pending`. In order of weight:

- Setup in func, mbist, jtag and capture, -1.53 ns over 164 endpoints. The
  memory BIST's write enable reaches the mask pins of all eleven macros
  through 25 small buffers, and hold delay cells on the port-select paths
  into the work macros drive long wires. A timing ECO on the routed
  database (`flow/eco_timing.tcl`) is being tried; it is not part of the
  signed-off flow.
- Output hold at the fast corner, -0.13 ns at three output pins.
- Capture-mode output setup (-2.47 ns) and port skew (0.80 ns) at the chain
  ends, which the capture constraints hold to one period at the pins.
- Clock-pin slew at the typical corner (433 ps against 150 ps) at three
  registers, and Liberty slew limits on 148 pins after routing.
- The RTL proof (`rtl`) leaves registers unmatched where synthesis merged
  or restructured them; the gate-level bench passes on the same netlist.
