# Honeyguide-TEQ

Honeyguide-TEQ is the receive baseband of a short-range underwater acoustic
modem. It takes complex baseband samples from four hydrophones at 960 kS/s,
equalizes each 256-symbol QPSK block with a single-carrier turbo equalizer
(Doppler resampler and phase-locked loop, frequency-domain MMSE combiner with
soft interference cancellation, 16-state max-log BCJR decoder) over five
iterations, and sends the decoded bits out on a 4-bit bus with a forwarded
clock. It is one flat chip in IHP SG13G2 with 61 pads and 11 SRAM macros,
clocked at 115.2 MHz, with full scan, a JTAG TAP and memory BIST.

<img src="runs/routed_2_0.png" width="420" alt="routed chip">

The routed chip of release 2.0 (drawn from run `r20`, whose final netlist
and DEF the release run `r21` repeats exactly, runs/release_2_0.rst): pads in
green (signal), red (core supply) and yellow (I/O supply), sample macros in
two columns at the bottom, FFT, spectrum and channel-estimate macros in two
columns at the top, the LLR macro on the east side, and the logic in the
central band and in the channels between the macro rows. Release 2.1
differs from it in 31 rerouted nets around the event counters
(runs/revision_2_1.png).

## Releases

**Release 1.0** is commit 59822ac and **release 1.1** is commit e6b1707.
Each is rebuilt and signed off from a clean clone of its commit with `make
signoff SIGNOFF_ARGS=--release` (run `r10`, release 1.0, **SIGNOFF PASS
teq_chip: 30 passed**, runs/release_1_0.rst; run `r12`, both releases,
**SIGNOFF PASS teq_chip_eco1: 31 passed** for release 1.1,
runs/release_1_1.rst). Release 1.1 moved the output stage from `clk_div4`
to the core clock as a functional ECO on release 1.0's routed database, so
that the RTL is a cycle-exact model of the chip at its output pins.

The project now holds release 1.1's function as its own RTL, bench and
constraints, and `make signoff` builds and signs off `teq_chip` alone on a
new layout. The bench and the six decoding cases of release 1.1 are locked,
and every nibble must leave the pins in the core cycle in which release 1.1
sends it.

**Release 2.0** is release 1.1's function at 45.27 mW over the peak
workload window, against a goal of 65.8 mW (15% below release 1.1's
77.4 mW), with spare cells and IDCODE revision ties for later metal-only
revisions. Its changes: smaller clock-tree buffers, 44 clock gates on 2,977
flops that mostly hold (doc/power.rst, runs/power_1_1.rst), 126 spare groups
and four revision ties (doc/floorplan.rst, runs/spares_2_0.rst), the checks
of each power change (`scripts/power_checks.py`), and the clock work that
keeps the gated branches inside the skew budget: the tree step balances the
50 gated branches through chains of buffers, and the routed balancing
lengthens, shortens or adds chains on measured delays in three passes
(doc/floorplan.rst, runs/clock_2_0.rst).

**Release 2.0 is commit ce6cd2b.** Run `r21` built it from a clean clone
with an empty build folder on 8 threads with `make signoff
SIGNOFF_ARGS=--release` and gave **SIGNOFF PASS teq_chip: 30 passed**
(frozen, rebuilt, levels and faults not applicable), with every project
check passing; `make handoff` then wrote the 22 views, whose `MANIFEST.txt`
names ce6cd2b (runs/release_2_0.rst). The run before it, `r20` at 97abc76,
built the same final netlist and DEF byte for byte but failed the record,
because its setup slack was 0.223 ns better than the candidate `b19`'s
recorded figure. `runs/signoff.csv` was renewed from `r20`'s build at
3db3c4a, and `r21` matched it.

**Release 2.1** is the first metal-only revision of release 2.0
(eco/README.rst). Its IDCODE reads version 1 (0x17E51001), and the five
event counters keep an event that meets a clear: a clear in the core cycle
of an event, or one cycle before it, leaves the counter at 1, where release
2.0 lost the event. Eleven spare cells of two groups beside the counters
and the tie-high beside the version ties make the change, and only the
changed nets are routed, in a session of their own with every other wire
held. No cell is added, removed, moved or resized, and the revision remakes
the Metal1 to Metal5 and Via1 to Via4 masks alone (doc/integration.rst).
`make` builds release 2.0 from the project's unchanged RTL and scripts,
checks its final netlist and DEF against `r21`'s digests, and builds the
revision on a copy of that database.

**Release 2.1 is commit cc5ba92.** Run `r22` built both releases from a
clean clone with an empty build folder on 8 threads with `make signoff
SIGNOFF_ARGS=--release` (199 min) and gave **SIGNOFF PASS teq_chip: 30
passed** and **SIGNOFF PASS teq_chip_rev1: 31 passed** (rebuilt, levels
and faults not applicable), with every project check passing on both.
Release 2.0's rebuilt netlist and DEF equal `r21`'s digests. `make
handoff` then wrote both releases' views, and each `MANIFEST.txt` names
cc5ba92 (runs/release_2_1.rst). Release 2.1's final netlist and DEF are
byte for byte those of run `v3`, which built the revision on a copy of
`r21`'s files, and its plan, routing and endpoint timing are recorded from
there (runs/eco_2_1.rst). Run `v1` before it failed fanout and the
cells-removed goal, both mended in the connection script.

| Target | Specification | Release 1.0 (`r10`, 59822ac) | Release 1.1 (`r12`, e6b1707) | Release 2.0 (`r21`, ce6cd2b) | Release 2.1 (`r22`, cc5ba92) |
|---|---|---|---|---|---|
| Iterations per data block | 5 at least | 5 | 5 | 5 | 5 |
| Latency, last sample to last nibble | 61,500 cycles at most | 46,372 | 46,376 (the send edge no longer races `clk_div4`) | 46,376 on RTL and both netlists | 46,376 on RTL and both netlists |
| Setup, slow corner 1.08 V 125 C, 5% OCV, 260 ps | 0 ns in every mode | +0.229 ns (worst of all modes) | +0.228 ns | +0.469 ns | +0.469 ns |
| Hold, every corner, 50 ps | 0 ns in every mode | +0.094 ns (worst of all modes and corners); output hold met | +0.094 ns | +0.094 ns (shift, fast) | +0.094 ns |
| Modes func, shift, capture, mbist, jtag | all closed | 105 of 105 slack items at slow, typical and fast | 105 of 105 | 105 of 105 | 105 of 105 |
| Port budgets (ADC 55 ns, outputs 14 ns, TAP 40 ns) | as stated | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 | sdc 49 of 49, constrained 40 of 40, clocks: every item passes | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 |
| Clock-pin slew at typical | 150 ps at most | met at every register clock pin | met | met, worst 103.4 ps | met, worst 103.4 ps |
| Clock tree skew (doc/floorplan.rst) | core clock 0.70 / 0.49 / 0.35 ns at slow / typical / fast | 0.409 / 0.343 / 0.296 ns; adc_clk, clk_div4 and tck within budget | 0.408 / 0.342 / 0.295 ns with the stage on `clk`; `clk_div4` feeds only the `out_clk` pad (not judged) | 0.626 / 0.409 / 0.287 ns; adc_clk and tck within budget | 0.626 / 0.409 / 0.287 ns; adc_clk and tck within budget |
| Slew, capacitance, fanout | Liberty and SDC limits | 46 of 46 items; the output pads under their board loads are judged against their delay tables | 46 of 46 items | every item passes (46 items) | every item passes (46 items) |
| Core utilization | 53% | 52.8% | 52.8% | 52.5% | 52.5% |
| Core aspect ratio | 1.3 at most | 1.279 (2,653.92 x 2,075.22 um) | same outline | same outline | same outline (frozen) |
| Die area (goal at RTL freeze) | 9,700,000 um2 at most | 9,692,276 um2 | same outline | same outline | same outline (frozen) |
| Scan chains within 2% | 6 chains | 1,829 to 1,830 flops (0.05%), 52 lockup latches; shift simulation passes on every chain | 1,828 to 1,830 flops (0.11%), 44 lockup latches; shift simulation passes on every chain | 1,828 to 1,829 flops (0.05%), 40 lockup latches; shift simulation passes on every chain | 1,828 to 1,829 flops, release 2.0's chains, 40 lockup latches; shift simulation passes on every chain |
| Hold buffers | under 8% of cell area | 2.34% (2,382 cells) | 2.34% (2,385 cells) | 3.30% (3,259 cells) | 3.30% (3,259 cells) |
| Peak workload power, typical corner | 65.8 mW at most from release 2.0 | 77.18 mW | 77.40 mW | **45.27 mW** | **45.27 mW** |
| Static IR drop | 2% per rail at 1.25 times the peak workload's power, which is 1.6% at its own power (doc/power.rst) | VDD 0.36%, VSS 0.37% (4.5 mV) at 77.2 mW over the peak window, fed at the six pads of each rail | VDD 0.36%, VSS 0.37% (4.5 mV) at 77.4 mW | 0.36% (4.27 mV) at 45.3 mW | 0.36% (4.27 mV) at 45.3 mW |
| TM2.bR spacing | 5 um beside wide lines | 0 violations | 0 violations | 0 violations | 0 violations |
| Memory BIST on the final netlist | pass and fail | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone | same result on the ECO netlist | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone |
| No unknown control output after `rst_n` alone | four-state | 0 of 16 unknown | 0 of 16 unknown | 0 of 16 unknown | 0 of 16 unknown |
| RTL proof of the final netlist | every register | 7 of 7 items | 7 of 7 items; equiv 6 of 6 against the resynthesized patched RTL | 7 of 7 items; equiv 6 of 6 | 7 of 7 items; equiv 6 of 6 against the patched RTL synthesized alone |
| DRC and LVS on the filled GDS | no marker, clean | drc 3 of 3, lvs 27 of 27 | drc 3 of 3, lvs 27 of 27 | drc 3 of 3, lvs 27 of 27 | drc 3 of 3, lvs 27 of 27 |
| Bench coverage | 90% of lines and branches | 277 of 277 items | 277 of 277 items | 277 of 277 items | 277 of 277 items |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 in control caught; 5 survivors listed below | 28 of 30 and 18 of 20 in control caught; 4 of the survivors below | 28 of 30 and 17 of 20 in control caught | 28 of 30 and 17 of 20 in control caught |
| Gate-level bench | every run on both netlists | 24 of 24 | 24 of 24, on the resynthesized patched RTL and the ECO's netlist | 24 of 24 | 24 of 24, on the patched RTL's netlist and the revision's |
| Cells | about 31,000 (estimate) | 80,919 logic cells, buffers and ties aside (one butterfly); ceiling 93,000 | 80,840 logic cells | 78,096 logic cells | release 2.0's cells, 11 spare cells connected; 77,798 logic cells in the patched RTL's synthesis |
| Unchanged against release 2.0 (metal-only) | base layers, placement, pins, ports, clock trees, outline, supply grid | | | | frozen 11 of 11; cells added, removed, moved and resized 0; 31 nets rerouted (29 planned, 2 freed beside new wires) |
| Masks made again | metal and vias only | | | | Metal1 to Metal5 and Via1 to Via4 (doc/integration.rst) |

The release 2.1 column is run `r22` at cc5ba92 (runs/release_2_1.rst): the
sign-off command with `--release` and the patched copy's checks in the same
`make signoff`, in which release 2.0 passed again with every figure of its
column. The rerouted-net split and the masks come from the revision's logs
in that run. The release 2.0 column is run `r21` at ce6cd2b
(runs/release_2_0.rst): the sign-off command with `--release` and the
project's checks in the same `make signoff`. Every figure equals run
`r20`'s, and the sign-off command's record of `r20`'s figures passed. Release 1.0's figures come from the sign-off command and the project's
checks in run `r10` at 59822ac (runs/release_1_0.rst), and run `r12`
repeated every one of them;
the scan, BIST, reset and TM2 rows from `scripts/scan_sim.py`,
`scripts/mbist_sim.py`, `scripts/reset_xsim.py` and `scripts/check_tm2.py`,
and the skew, utilization, chain and hold-cell rows from
`scripts/check_final.py`, in the same `make signoff`. Release 1.1's
figures come from the sign-off command and the patched copy's checks in
the `make signoff` of run `r12` at e6b1707 (runs/release_1_1.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `teq_chip` (pads) around `teq_core` |
| `tb/` | self-checking top-level bench and its test plan, `tb/README.rst` |
| `model/` | bit-exact reference model in Python, and the generator of the bench's vectors |
| `tests/cases/` | vectors written by the model and the unit tests, and bad inputs of the project's checks |
| `tests/unit/` | unit tests of the RTL units against their own fixed-point goldens |
| `formal/` | equivalence proof of the sample unit against release 1.1 |
| `tests/netlist/` | benches and cell models of the gate-level scan, BIST and reset simulations |
| `doc/` | specification (`doc/spec/`), interface, design review, floorplan, power, integration |
| `eco/` | release 2.1, built at cc5ba92: RTL and bench patches, base digests, connection, routing and fill scripts |
| `constraints/` | SDC by mode: func, shift, capture, mbist, jtag, and the flow's own |
| `flow/`, `Makefile` | synthesis, pads, floorplan, macros, power grid, scan, clock tree, hold and routing scripts on ORFS |
| `scripts/` | the project's checks, the gate-level simulations, hand-off views, layout pictures |
| `signoff/` | sign-off configuration, the locked limits, crossings and the pending list |
| `runs/` | table of runs, run records, layout pictures |

## Running

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the sign-off bench, coverage and mutants (`signoff run
signoff/teq_chip.toml --only lock,design,bench,coverage,mutants`), the
extra bench on the RTL (`make extra-bench`, tb/README.rst), the
power-change checks on the RTL and `make prove` (about a minute: a
SymbiYosys proof that the gated sample unit is cycle-equivalent to release
1.1's, and its failure on a broken copy), beside synthesis and the flow
through global placement with its gate (unconstrained endpoints, unmatched
SDC names, illegal macros, unconnected supplies), `signoff run --early` on
the placed database and the floorplan check `scripts/check_floorplan.py`,
which also counts the spare groups and measures the largest distance from a
logic cell to a group. The target fails when either side fails. The
sign-off command ends the bench side with SIGNOFF PARTIAL while the locked
`drift` and `noisy` runs, and with them coverage and mutants, stand in
`signoff/pending` (Open items).

`make signoff` builds the chip in `build/teq_chip` from the checkout to the
final GDS with density fill, then runs the sign-off command with the
project's own checks beside it: `scripts/check_final.py` (utilization,
aspect ratio, chains, hold-buffer area, clock insertion and skew of each
tree at three corners, macro clock advance), `scripts/check_tm2.py`,
`scripts/scan_sim.py`, `scripts/mbist_sim.py`, `scripts/reset_xsim.py`,
the extra bench, and `scripts/power_checks.py` on the synthesized and final
netlists. `SIGNOFF_ARGS=--release` passes `--release` to the sign-off
command. Releases 2.0 and 2.1 are built by `make signoff` at their own
commits (ce6cd2b, and cc5ba92 for both, with release 2.1's scripts and
patches in `eco/`, which the current build no longer uses).

`make handoff`, run after `make signoff` on the same build, writes the
hand-off views (filled GDS, LEF, Liberty at three corners, netlist, SPEF at
three corners from the sign-off's extraction, SDC by mode, scan chains and
the test pin map) into `build/teq_chip/handoff` (doc/integration.rst),
without merging or filling the GDS again. `MANIFEST.txt` names the commit.

Tools: the `signoff` command installed on the machine is the project's
sign-off and is required. OpenROAD with ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with ABC and z3, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), OpenSTA (`sta`, with OpenROAD), Python 3 with NumPy and
the IHP SG13G2 kit in `$PDK_ROOT` are required as installed. `build/` may
be a link to a cache folder; it is never committed.

## Open items

Releases 1.0, 1.1, 2.0 and 2.1 are signed off, and `signoff/pending` is empty.
Open from release 2.1:

- `runs/signoff.csv` holds release 2.1's record from run `v1`, before the
  connection script's two fixes, which change three clear connections and
  one tie-low connection. `v3` and `r22` passed it with every figure within
  2%.
- The routing script frees a held net only when the router names it in a
  violation beside a new wire, and starts again (`net35851` and `net35871`
  in `v3`, the scan enables of the counters' flops). A violation between
  two new wires would stop the run. Each first pass spends 20 router
  iterations on a violation that it cannot mend.
- The bench patch times its clears by event cycles recorded from release
  2.0's RTL (`tests/cases/counter_clear/edges.txt`), like the latencies; a
  change of the sequencer, SPI or sample timing needs them recorded again.

Open from release 2.0:

- The core clock skew meets its budget at every corner only after three
  routed balancing passes on extracted wires; the tree step's own balancing
  on placement estimates leaves 1.1 ns of spread at the slow corner on the
  routed wires. Two `u_cg_mmse` subtrees are the latest registers, with no
  earlier tap in their domain (runs/clock_2_0.rst, trial t1).
- The tree step's chains of `sg13g2_buf_2` scale slightly differently from
  the tree across corners: 0.48 against about 0.42 from slow to fast in the
  kit's tables. This is not separated in the routed figures.
- 126 spare groups stand where the plan asked for about 100, because the
  strips between the macros and the core edge needed groups of their own
  (1.4% of the cell area against about 1%). The four IDCODE version ties
  share the tie-high of one group.
- The sample unit's gated registers are proved cycle-equivalent at every
  output to release 1.1's unit by `make prove` (tb/README.rst, added at
  8c0a2c8 after the release commit), in the functional mode and on the RTL
  alone. The proof starts the flops with a reset and the clock-gate latches
  at zero, which no output can see but which the tool does not show (with
  free start values it does not finish in 900 s), and it cannot see the
  reset term of the request gates' enables, which serves simulation only.
- The power-change checks see macro pins and gate pins only, with some
  loose windows (tb/README.rst), and run at one random start on netlists.
- Capture-mode responses of the sample request registers differ from
  release 1.1's (design review G8). The project delivers no pattern set.
- One mutant of the sign-off draw (a BIST read enable of a 256-word macro
  held high) is killed only by the memory unit test, since the locked bench
  cannot see a read that nothing loads.
- The routed repair ends its 2.0 ns slew search by setting the design's
  slew limit to 100 ns, which lets the kit's limits apply again; removing
  the limit would say so directly.

Open from release 1.x:

- 40 lockup latches in release 2.0 (44 in release 1.1), 28 of them in
  chain 0. Grouping each chain's ADC-tree flops at its head would need
  about one per chain.
- The output bus registers are on the core clock with a multicycle to
  `out_clk`, backed by a bench assertion; a second divider flop one core
  cycle after `clk_div4` would give the same pin timing with no exception
  (doc/design_review.rst, C2 and E6).
- Four mutants of release 1.1's sign-off draw survive (the bars are met):
  `seq_top` (a bit of the iteration age sum), `map_soft` (an LLR of -128),
  `samp_top` (a request bit) and the first stage of the ADC's `adc_up`
  synchronizer. tb/README.rst gives, for each, why no stimulus at the pins
  or registers can show it; none has a killing test.
- Macro and pad pins lie off the routing tracks in x (the SRAM pin pitch is
  no multiple of the track pitch). The routed repair works with them, and
  snapping y and the north and south pads was checked on a floorplan but is
  not in the flow (runs/back_end_5.rst).
- The routed repair sizes its new buffers by rule, since the nets that a
  repair creates have no parasitics in its session; its second pass and the
  sign-off read them on extracted wires (runs/back_end_6.rst).
- The routed repair's Liberty reading takes the smallest limits of every
  file in the slow macro list, which also holds the I/O library; only the
  SRAM entries are used, since the macro-pin step looks at macros alone, but
  the log prints a meaningless limit for the first I/O cell.
- `late_arrival` is written twice (cts_post.tcl, clock_balance.tcl).
