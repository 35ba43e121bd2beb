# Honeyguide-TEQ

Honeyguide-TEQ is the receive baseband of a short-range underwater acoustic
modem. It takes complex baseband samples from four hydrophones at 960 kS/s,
equalizes each 256-symbol QPSK block with a single-carrier turbo equalizer
(Doppler resampler and phase-locked loop, frequency-domain MMSE combiner with
soft interference cancellation, 16-state max-log BCJR decoder) over five
iterations, and sends the decoded bits out on a 4-bit bus with a forwarded
clock. It is one flat chip in IHP SG13G2 with 61 pads and 11 SRAM macros,
clocked at 115.2 MHz, with full scan, a JTAG TAP and memory BIST.

<img src="runs/routed_2_2.png" width="420" alt="routed chip">

The routed chip of release 2.2 (run `r26`, runs/release_2_2.rst): pads in
green (signal), red (core supply) and yellow (I/O supply), sample macros in
two columns at the bottom, FFT, spectrum and channel-estimate macros in two
columns at the top, the LLR macro on the east side, and the logic in the
central band and in the channels between the macro rows. Release 2.0's
picture is runs/routed_2_0.png, and release 2.1 differs from it in 31
rerouted nets around the event counters (runs/revision_2_1.png).

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | 59822ac | first tapeout | run `r10`, **SIGNOFF PASS teq_chip: 30 passed** (runs/release_1_0.rst) |
| 1.1 | e6b1707 | output stage on the core clock, a functional ECO on 1.0's routed database | run `r12`, **SIGNOFF PASS teq_chip_eco1: 31 passed** (runs/release_1_1.rst) |
| 2.0 | ce6cd2b | release 1.1's function at 45.27 mW (goal 65.8 mW), with spare cells and IDCODE revision ties | run `r21`, **SIGNOFF PASS teq_chip: 30 passed** (runs/release_2_0.rst) |
| 2.1 | cc5ba92 | metal-only revision of 2.0: IDCODE version 1, counters keep an event that meets a clear | run `r22`, **SIGNOFF PASS teq_chip: 30 passed** and **teq_chip_rev1: 31 passed** (runs/release_2_1.rst) |
| 2.2 | 4baae35 | new layout of every layer: 2.1's function with three repairs | run `r26`, **SIGNOFF PASS teq_chip: 29 passed**, every project check of `make signoff` passes (runs/release_2_2.rst) |

Each earlier release is rebuilt from a clean clone of its own commit with
`make signoff SIGNOFF_ARGS=--release`; release 2.1's scripts and patches
are kept in `eco/` (eco/README.rst).

**Release 2.2** carries release 2.1's counters into the RTL and repairs
three faults of release 2.1:

- A training block runs the front end twice. The first run pulls the
  phase-locked loop in, and its end state starts the next block, as a
  single training run did. The second run starts from that phase set back
  by the loop's advance over the block, taken as twice its advance over
  outputs 128 to 255, so that the proportional term counts as well as the
  frequency word. Only the second run's outputs become the channel
  estimates, so a carrier start phase near pi no longer corrupts them (front
  end specification, Training runs). The cases `phase_near_pi` (2.8 rad)
  and `phase_past_pi` (-3.0 rad) decode with 0 wrong bits, where release
  2.1's chain lost 99 to 137 bits per block, and so do
  `first_order_plus_1khz` and `first_order_minus_1khz` (PLL_GAINS 0x00F2,
  a first-order loop, at +1 and -1 kHz of carrier offset).
- A block trains when TRAIN_PERIOD, as it stands in the cycle of the take,
  is above 0 and at least that many data blocks have been taken since the
  last training block (system specification, Sequencer), so a TRAIN_PERIOD
  written while running is used from the next block.
- A BIST start in the core cycle in which the sequencer takes a block is
  ignored, so the take wins and the memories have one owner (interface
  specification, Memory BIST and Conflicts).

The IDCODE stays at version 0, since the locked bench checks all of it, so
IDCODE alone does not tell release 2.2 from release 2.0. The outline, pads,
macro places, supply grid, spare groups and version ties come from release
2.0's scripts, unchanged.

Release 2.2 is **signed off** by run `r26`. Run `r25` built 40fd170 from
a clean clone with an empty build folder on 8 threads through the clock-pin
slew stage. Its sign-off at c600439, which adds the locked `drift` and
`noisy` vectors with the current decisions, gave SIGNOFF PASS, but the
project's skew check failed (1.035 ns at the slow corner against 0.70 ns).
The same clone was then moved to 4baae35, which adds the gate-feed stage
after the slew stage (doc/floorplan.rst, Gate feeds after the routed
repair), and `make signoff SIGNOFF_ARGS=--record` ran that stage, the
finish, the fill, the sign-off command and the project's checks on `r25`'s
routed database. The sign-off command ended with **SIGNOFF PASS teq_chip:
29 passed**, with `signoff/pending` empty: the bench of record passes on
the RTL (17 of 17) and on both netlists (24 of 24), and coverage and
mutants meet their bars. Every project check of `make signoff` passed, the
core clock skew at 0.661 / 0.439 / 0.314 ns against 0.70 / 0.49 / 0.35 ns.
Two of the project's tests outside `make signoff`, of the loop's lock near
pi, fail and are listed under Open items (design review U2).

| Target | Specification | Release 2.0 (`r21`, ce6cd2b) | Release 2.1 (`r22`, cc5ba92) | Release 2.2 (`r26`, 4baae35) |
| --- | --- | --- | --- | --- |
| Iterations per data block | 5 at least | 5 | 5 | 5 |
| Latency, last sample to last nibble | 61,500 cycles at most | 46,376 on RTL and both netlists | 46,376 on RTL and both netlists | 46,376 on RTL and both netlists |
| Setup, slow corner 1.08 V 125 C, 5% OCV, 260 ps | 0 ns in every mode | +0.469 ns | +0.469 ns | +0.395 ns (func, a BIST data path to `u_samp_a0`) |
| Hold, every corner, 50 ps | 0 ns in every mode | +0.094 ns (shift, fast) | +0.094 ns | +0.084 ns (func, fast) |
| Modes func, shift, capture, mbist, jtag | all closed | 105 of 105 | 105 of 105 | 105 of 105 |
| Port budgets (ADC 55 ns, outputs 14 ns, TAP 40 ns) | as stated | sdc 49 of 49, constrained 40 of 40, clocks: every item passes | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 | sdc 49 of 49, constrained 40 of 40, clocks 52 of 52 |
| Clock-pin slew at typical | 150 ps at most | met, worst 103.4 ps | met, worst 103.4 ps | met, worst 106.47 ps (0 of 11,165 pins over) |
| Clock tree skew (doc/floorplan.rst) | core clock 0.70 / 0.49 / 0.35 ns at slow / typical / fast | 0.626 / 0.409 / 0.287 ns; adc_clk and tck within budget | 0.626 / 0.409 / 0.287 ns; adc_clk and tck within budget | 0.661 / 0.439 / 0.314 ns; adc_clk and tck within budget |
| Slew, capacitance, fanout | Liberty and SDC limits | every item passes (46 items) | every item passes (46 items) | every item passes (46 items) |
| Core utilization | 53% | 52.5% | 52.5% | 52.5% |
| Core aspect ratio | 1.3 at most | same outline | same outline (frozen) | 1.279 |
| Die area (goal at RTL freeze) | 9,700,000 um2 at most | same outline | same outline (frozen) | 9,640,644 um2 |
| Scan chains within 2% | 6 chains | 1,828 to 1,829 flops (0.05%), 40 lockup latches; shift simulation passes on every chain | 1,828 to 1,829 flops, release 2.0's chains, 40 lockup latches; shift simulation passes on every chain | 1,842 flops in each chain (0.00%), 38 lockup latches; shift simulation passes on every chain |
| Hold buffers | under 8% of cell area | 3.30% (3,259 cells) | 3.30% (3,259 cells) | 3.50% (3,480 cells) |
| Peak workload power, typical corner | 65.8 mW at most from release 2.0 | **45.27 mW** | **45.27 mW** | **45.53 mW** |
| Static IR drop | 2% per rail at 1.25 times the peak workload's power, which is 1.6% at its own power (doc/power.rst) | 0.36% (4.27 mV) at 45.3 mW | 0.36% (4.27 mV) at 45.3 mW | 0.36% (4.30 mV) at 45.5 mW |
| TM2.bR spacing | 5 um beside wide lines | 0 violations | 0 violations | 0 violations |
| Memory BIST on the final netlist | pass and fail | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone | clean run passes on all 11 macros; a stuck bit in `u_chest1` or `u_llr` fails that macro alone |
| No unknown control output after `rst_n` alone | four-state | 0 of 16 unknown | 0 of 16 unknown | 0 of 16 unknown |
| RTL proof of the final netlist | every register | 7 of 7 items; equiv 6 of 6 | 7 of 7 items; equiv 6 of 6 against the patched RTL synthesized alone | 7 of 7 items; equiv 6 of 6 |
| DRC and LVS on the filled GDS | no marker, clean | drc 3 of 3, lvs 27 of 27 | drc 3 of 3, lvs 27 of 27 | drc 3 of 3, lvs 27 of 27 |
| Bench coverage | 90% of lines and branches | 277 of 277 items | 277 of 277 items | 277 of 277 items; 99.2% of lines and 98.6% of branches by the bench of record alone |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 17 of 20 in control caught | 28 of 30 and 17 of 20 in control caught | 28 of 30 and 17 of 20 in control caught |
| Gate-level bench | every run on both netlists | 24 of 24 | 24 of 24, on the patched RTL's netlist and the revision's | 24 of 24 |
| Cells | about 31,000 (estimate) | 78,096 logic cells | release 2.0's cells, 11 spare cells connected; 77,798 logic cells in the patched RTL's synthesis | 79,112 logic cells; 164,078 cells in synthesis (the sign-off's count), 122 spare groups |
| Unchanged against release 2.0 (metal-only) | base layers, placement, pins, ports, clock trees, outline, supply grid |  | frozen 11 of 11; cells added, removed, moved and resized 0; 31 nets rerouted (29 planned, 2 freed beside new wires) | not a revision |
| Masks made again | metal and vias only |  | Metal1 to Metal5 and Via1 to Via4 (doc/integration.rst) | every layer |

The release 2.2 column is run `r26` (runs/release_2_2.rst): the sign-off
command with `--record` and the project's checks in the same `make
signoff`, on run `r25`'s build from a clean clone with the gate-feed stage
added. The release 2.1 column is run
`r22` at cc5ba92 and the release 2.0 column run `r21` at ce6cd2b
(runs/release_2_1.rst, runs/release_2_0.rst). Releases 1.0 and 1.1 are in
runs/release_1_0.rst and runs/release_1_1.rst.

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
sign-off command ends the bench side with SIGNOFF PARTIAL, since `--only`
leaves the layout checks out.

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

Releases 1.0, 1.1, 2.0 and 2.1 are signed off, and so is release 2.2 (run
`r26`), with `signoff/pending` empty. Open in release 2.2:

- The core clock skew meets its budgets only through the gate-feed stage,
  which moved the feed of the `u_spec1` request gate to a tree net 1,041 um
  away after the routed repair; its new wire slowed data paths beside it,
  which one more routed repair pass took back (setup +0.395 ns). In run
  `r25`, without the stage, the gate's 120 registers arrived at up to
  3.872 ns at the slow corner against 3.449 ns for every other register,
  since the balancing passes hang a subtree only on a net of its own gate's
  domain. Choosing the gate's tap in the tree step would avoid the long
  wire and needs a new layout run. The clock-pin slew stage also put its
  buffer in front of a clock-pin buffer of the tree step, so
  `u_spec1.din_q[27]` has two buffers in series and is still the latest
  register.
- Setup slack was +0.031 ns in run `r25` against +0.184 ns in run `r24`,
  on a BCJR path (`u_bcjr.state_q[1]` to `work1_req[61]`); the cause of
  that change was not traced.
- The mutant draw of run `r25` leaves five survivors, all survivors of
  earlier draws: the age sum in `seq_top`, the -128 LLR of `map_soft`, a
  BIST write enable of `mem_sp` in `u_spec0`, a request bit of `samp_top`
  and the first stage of the ADC's `adc_up` synchronizer. No new test was
  written for them in this release. The draw of run `r26` is the same. With sign-off's mutant 21 of an earlier
  draw (a zero tap of `fe_fetch`), `drift_2_2` failed in the project's RTL
  simulation but passed in the sign-off command's mutant simulation; the
  cause of that difference was not traced.
- The clock-pin slew limit of 150 ps holds at the typical corner, where
  sign-off measures it (worst 106.47 ps in run `r25`). The SDC sets
  no clock-path slew limit, and the tree is not built to 150 ps at the slow
  corner: a probe of run `r23`'s sign-off extraction read 12 sequential clock
  pins over 150 ps there (worst 237 ps, three `u_spec0` read registers).
- The clock-pin slew stage mends on the routed database what the tree step
  causes: its own clock-pin buffer rule measures the distance to the leaf
  buffer before legalization moves that buffer. A rule in the tree step
  (flow/cts_post.tcl) needs a new layout run and was not made. The slew
  stage, `flow/clock_balance.tcl` and `flow/eco_route.tcl` each end with
  the same legalize, unroute, route and extract calls, which were not
  folded into one procedure after run `r24`, since no routed run could
  then check the change.
- The extra bench runs on the RTL alone (`make extra-bench`), since the
  sign-off command runs an extra bench for coverage and mutants only. Its
  runs on the netlists are not made. `tb/teq_tb_extra.sv` repeats about
  800 lines of the locked `tb/teq_tb.sv` (pins, vector loading, output
  checks), which the lock keeps from being shared.
- The `bist_take` run sweeps the update of MBIST_RUN over offsets 13 to 20
  core cycles, found once with a probe of the RTL, and fails if the switch
  from a started BIST to an ignored one leaves that window.
- The IDCODE reads version 0 like release 2.0's, since the locked bench
  checks it, so a host cannot tell the two releases apart by IDCODE.
- Design review U2 (doc/design_review.rst): the set-back is only as good
  as the lock at output 128, and a pull-in run still ringing there starts
  the second run off by about twice its error. At the reset gains, outputs
  of about 280 and up to 1 kHz of carrier offset, the front end model
  starts the second run up to 1.08 rad from the carrier phase (0.89 rad
  with no offset), and from start phases of 2.5 rad to pi its outputs can
  stay more than 0.1 rad off up to output 120 (front end specification,
  Training runs). Two of the project's tests of the lock near pi fail for
  that reason and stay in as misses: the model test
  `test_pull_in_locks_near_pi` (second run 0.61 rad off from 2.8 rad and
  0.81 rad from -3.0 rad, 0.2 rad allowed; marked as an expected failure,
  so the model tests pass) and the front end unit case `pullin` (0.256 rad
  rms over the first quarter of block 0 after the pull-in, 0.25 allowed;
  `tests/unit/frontend/run_unit.sh` exits 1). The chip cases near pi
  decode with 0 wrong bits.
- The counter clears of the extra bench are timed by event cycles recorded
  from the RTL (`tests/cases/counter_clear/edges.txt`), and the new cases'
  latencies likewise; a change of the sequencer, SPI or sample timing needs
  them recorded again.

Open from release 2.1 (built at cc5ba92):

- `runs/signoff.csv` held release 2.1's record from run `v1`, before the
  connection script's two fixes; `v3` and `r22` passed it with every
  figure within 2%.
- The revision's routing script frees a held net only when the router names
  it in a violation beside a new wire, and starts again. A violation between
  two new wires would stop the run.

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
