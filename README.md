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

The routed chip of run `b9` (runs/back_end_4.rst): sample macros in two
columns at the bottom, FFT, spectrum and channel-estimate macros in two
columns at the top, the LLR macro on the east side, logic in the central band
and in the routing channel between the columns.

## Status

The design is **not signed off**. The whole chip has been taken from RTL to a
routed GDS with density fill and seal ring (run `b9`), and `make signoff`
ran the complete `signoff run signoff/teq_chip.toml` on it, which ended with
**SIGNOFF FAIL** (failed: drc; open: slack, electrical, record), see
runs/signoff.rst. Function, logic proofs, crossings, layout,
clocks, power and the project's own checks pass. Open: setup at three scan
hops (-0.24 ns), hold on the paths into one work macro's input registers
(-0.38 ns at the fast corner), output hold against `out_clk` (-0.16 ns),
and electrical limits after routing. The run failed drc because it read the
GDS without its density fill; a drc run on the filled GDS of the same build
passes, and the record was written again from the run. Every item that
still fails stands in `signoff/pending` with its figure.

RTL freeze: the RTL was frozen at commit e842952. It has changed once since,
at ee263a1, with a reason from the routed timing report of run `b7`: the
BIST mask pins are tied high (runs/back_end_4.rst). The RTL is frozen at
ee263a1, and later RTL changes need a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Iterations per data block | 5 at least | 5 | sign-off bench, run `b9` sign-off (RTL ee263a1) | met |
| Latency, last sample to last nibble | 61,500 cycles at most | 46,373 | sign-off bench, ee263a1 | met |
| Setup, slow corner 1.08 V 125 C, 5% OCV, 260 ps | 0 ns in every mode | -0.242 ns at 3 scan hops (lockup latch into `u_adc.u_capture`) in func, capture, mbist, jtag; shift met | `b9` sign-off | open |
| Hold, every corner, 50 ps | 0 ns in every mode | -0.375 ns fast (215 endpoints in func), -0.354 ns typical, -0.279 ns slow, into `u_work0.addr_q`; output hold -0.162 ns fast, -0.044 ns typical | `b9` sign-off | open |
| Modes func, shift, capture, mbist, jtag | all closed | all timed at slow, typical and fast; open as above | `b9` sign-off | open |
| Port budgets (ADC 55 ns, outputs 14 ns, TAP 40 ns) | as stated | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 | `b9` sign-off | met |
| Clock-pin slew at typical | 150 ps at most | met at every register clock pin | `b9` sign-off clocks | met |
| Core utilization | 53% | 52.4% | `scripts/check_final.py`, `b9` | met |
| Core aspect ratio | 1.3 at most | 1.278 (2,652.00 x 2,075.22 um) | `scripts/check_final.py`, `b9` | met |
| Scan chains within 2% | 6 chains | 1,828 to 1,829 flops (0.05%), 48 lockup latches; shift simulation passes on every chain | `scripts/check_final.py`, `scripts/scan_sim.py`, `b9` | met |
| Hold buffers | under 8% of cell area | 1.62% (1,623 cells) | `scripts/check_final.py`, `b9` | met |
| Static IR drop | 1.6% at the peak workload | VDD and VSS 0.38% (4.6 mV) at 76.1 mW over the peak window, fed at the six pads of each rail | `b9` sign-off power and ir | met |
| TM2.bR spacing | 5 um beside wide lines | 0 violations | `scripts/check_tm2.py`, `b9` GDS | met |
| Memory BIST on the final netlist | pass and fail | clean run passes; a stuck bit fails its macro alone | `scripts/mbist_sim.py`, `b9` | met |
| No unknown control output after `rst_n` alone | four-state | 0 of 16 unknown | `scripts/reset_xsim.py`, `b9` | met |
| RTL proof of the final netlist | every register | 7 of 7 items, every register and macro input | `b9` sign-off rtl | met |
| Density and deck rules | no marker | the complete run read the GDS without density fill and failed on AFil.g, GFil.g, M1.j to M5.j and 130 MxFil.h windows; `--only drc` on the filled GDS of the same build passes, 3 of 3 | `b9` sign-off drc, then `--only drc` at 631dc10 | met on the filled GDS |
| Bench coverage | 90% of lines and branches | 277 of 277 items | `b9` sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | bars met; 5 survivors listed below | `b9` sign-off | met, survivors open |
| Gate-level bench | every run on both netlists | 24 of 24 | `b9` sign-off | met |
| Cells | about 31,000 (estimate) | 80,505 logic cells (one butterfly); ceiling 93,000 | `b9` sign-off size | recorded |

Sign-off figures come from `make signoff` on run `b9` at commit b45b7c3
(RTL ee263a1, flow scripts 7639535 with the density fill of 6a93c03). The
reasons behind each open item and the next steps are in
`runs/back_end_4.rst` and `runs/signoff.rst`.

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
2f08258 in 16 min 10 s.

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the sign-off bench, coverage and mutants (`signoff run
signoff/teq_chip.toml --only lock,design,bench,coverage,mutants`),
synthesis and the flow through global placement with its gate
(unconstrained endpoints, unmatched SDC names, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan
check `scripts/check_floorplan.py`.

`make signoff` builds `build/teq_chip` from the checkout to the final GDS
with density fill (about 90 minutes on 8 threads) and runs the sign-off
command (about an hour) and the project's own checks: `scripts/check_final.py` (utilization, aspect ratio,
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

- Hold into `u_work0`'s input registers, -0.375 ns at the fast corner
  (215 endpoints), and misses at the typical and slow corners. Run `b9`
  took the hold repair after global routing out, since in `b7` it had put
  delay cells on setup-critical paths, and the fast hold stage after the tree
  judges placement wires. The core clock's insertion now spreads from 1.76
  to 3.59 ns at the slow corner.
- Output hold against `out_clk`, -0.162 ns at the fast corner. The output
  pad falls 0.46 ns faster than the forwarded clock's pad rises.
- Setup at three scan hops from a lockup latch into `u_adc.u_capture`
  (-0.242 ns), which the functional modes time at the core period.
- Electrical limits after routing: 94 pins over the Liberty slew limit at
  the slow corner, and the `spi_miso` and `tdo` pads at 10.25 pF against
  the 10 pF end of their tables.
- Five mutants of the sign-off draw survive (the bars are met). The draw
  changed with the BIST change of ee263a1; the survivors are in
  `seq_top` (a bit of the iteration age sum), `map_soft` (an LLR of -128),
  `adc_capture` (words before the first sync), `samp_top` (a request bit)
  and the ADC toggle synchronizer. Each still needs a better test. The
  decode runs now send three frames of random words ahead of the first
  sync; the `adc_capture` mutant still survives them, since the frames it
  lets through carry no sync and form no block.
- A routed setup and slew repair (runs/back_end_4.rst) did not converge in
  the router and is not part of the flow.
- LVS passed on the GDS without density fill and has not been run on the
  filled GDS, and no complete sign-off run has yet read the filled GDS.
