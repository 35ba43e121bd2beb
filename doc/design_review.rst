Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case. Findings R1 to R16 are from the first review, S1 to S3
from a second reading of the plan, and M1 and M2 were found while the memory
contract was written. C1 to C4 are from a review of the output stage change
that followed the output hold miss of run ``b9``, by a reviewer who had no
part in the change. E1 to E6 are from a review of the plan of release 1.1
(its ECO plan, kept with commit e6b1707), given with the specification and the interface
specification to a reviewer who had no part in it. P1 to P5 are from a
review of the plan of release 2.0 (spare cells, revision ties and the power
changes), and G1 to G9 from a review of the power changes, given with the
specification, the interface specification and the power chapter's
section on consumption to a reviewer who had no part in them. V1 was found
by the checks of the power changes. T1 to T4 are from a review of the plan
of release 2.1 (metal-only revision 1), given with the requirements and the
whole plan to a reviewer who had no part in it. U1 to U6 are from a review
of the specification changes of release 2.2 (the training runs, the
training schedule, a BIST start against a block take, and the counters and
version ties carried over from release 2.1), given with the requirements and
the plan to a reviewer who had no part in them, who read for about twenty
minutes and ran no tool. "Covered by" names the test or run that shows the
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - BCJR state metrics of 8 bits overflow. With both code-bit LLRs at +127
       the two candidates into a state differ by 254, which wraps, so the
       worse path survives.
     - serious
     - 12-bit modulo recursion. Forward metrics stored as 8-bit distances
       below the step's best, found outside the loop. The bound is derived
       in the decoder specification.
     - bench run ``saturated``; decoder unit test at saturated LLRs
   * - R2
     - The first iteration of a data block reads the previous block's
       leftovers, and after reset it reads uninitialized SRAM.
     - serious
     - The first iteration skips the mapper and the soft-symbol FFT, the
       combiner uses zero mean and unit variance and the loop its own hard
       decisions.
     - bench run ``backtoback``; gate simulation from random memory contents
   * - R3
     - With the iteration count at 7 the seventh iteration starts near cycle
       60,000 and the last nibble leaves past the 61,500 limit.
     - serious
     - The iteration count is fixed at block start as the smaller of the
       register and the count that fits within 61,440 cycles at the longest
       iteration. Overruns are counted.
     - bench run ``overiterate`` with ``ITERATIONS`` = 15
   * - R4
     - The interpolator needs samples before and after the block, and
       Doppler drifts the window by about 0.5 sample per block.
     - serious
     - A 1,024-sample ring per hydrophone. Windows follow each resampler
       position, and a block starts once its last needed sample is written.
     - bench run ``drift``
   * - R5
     - With one code bit per LLR word the demapper needs 512 cycles and the
       decoder two reads per step.
     - minor
     - Both code bits of a step in one word, byte-masked writes, either
       port reads or writes.
     - iteration cycle count of the workload run
   * - R6
     - The backward recursion decides bit 251 first, and the output sends
       bit 0 first with no store between.
     - minor
     - A 252-bit decision store in the output interface, written by address.
     - nibble comparison of every bench run
   * - R7
     - A toggle-synchronized BIST start fires when one side alone is reset
       or after a TMS reset, and BIST then takes the macros while the modem
       runs.
     - serious
     - A level run bit, synchronizer stages that reset to idle, start only on
       a rising edge while the sequencer is idle.
     - bench runs ``tap``, ``resets`` and ``reset_random``
   * - R8
     - The reset synchronizers are in the scan chains with no bypass, so a 0
       shifted into a last stage resets the core for one shift cycle.
     - serious
     - A bypass mux in each reset synchronizer passes ``rst_n`` in test
       mode, and ``rst_n`` is held high in shift and capture.
     - ``scripts/scan_sim.py`` on the final netlist; signoff crossings in
       every mode
   * - R9
     - The test-control register is reset only by ``trst_n``, which boards
       leave high, so test mode can come up at power-up.
     - serious
     - ``rst_n`` also clears the test-control register, and ``trst_n`` is
       held low at power-up, since ``rst_n`` leaves the state machine and
       the instruction register alone.
     - bench run ``tap``; ``scripts/reset_xsim.py`` (Icarus, four-state) on
       the final netlist
   * - R10
     - A live test mode in the jtag mode puts the output registers behind a
       live clock mux, which the crossing check treats as a separate domain.
     - minor
     - The jtag mode holds test mode at 0 and leaves the BIST control live.
     - signoff crossings and timing in the jtag mode
   * - R11
     - A BIST start during an FFT access changes ``A_BIST_EN`` with
       ``A_MEN`` high, which the macro datasheet forbids.
     - minor
     - The BIST controller holds the functional enables low and keeps an
       idle cycle around each change of the BIST enables.
     - assertion in the BIST controller, run by the bench run ``tap``
   * - R12
     - Power averaged over the whole workload run is far below the peak, so
       the IR limit would pass a grid that fails at the peak.
     - serious
     - The workload run prints ``peak_start_ns`` and ``peak_end_ns`` around
       the iterations of a steady-state block, and power is averaged there.
     - signoff power and ir
   * - R13
     - The macros' input hold times (about 1 ns) need about 700 delay cells
       against the hold-buffer budget.
     - serious
     - The clock tree taps the macro clock pins about 1 ns ahead of the
       registers around them.
     - signoff hold in every mode; ``scripts/check_final.py`` (macro clock
       advance, hold-buffer area)
   * - R14
     - The limits file sets ``cells = 62000`` against the planned 31,000.
     - minor
     - Not changed. The ceiling is twice the estimate, and the planned size
       is held by the butterfly count.
     - cell count at first synthesis, in runs/
   * - R15
     - The five-iteration goal excludes the one-butterfly build.
     - minor
     - Not changed. The goal is set for the planned two butterflies. The
       build now has one butterfly (nearer the planned cell count), and its
       iteration of 9,195 cycles still fits five iterations.
     - bench run ``workload`` (five iterations on every data block)
   * - R16
     - The plan's own area figures gave 51.7% utilization, not 53%.
     - minor
     - Core example corrected to 3.58 mm2 (2,140 x 1,675 um).
     - utilization script on the placed design
   * - S1
     - Block n is complete, its windows lie 20 samples late, and an early
       ``adc_sync`` after 200 samples of block n+1 discards the partial block
       and restarts the fill at address 0, which overwrites samples that
       block n still reads. After the last block of a transmission no sync
       follows, and the samples that it waits for are never written.
     - serious
     - Samples are written consecutively into the ring whatever
       ``adc_sync`` does, and a sync only records a block start. A block
       whose tail never arrives starts after a bounded wait with zeros for
       the missing taps.
     - bench run ``errors`` (early sync, missing sync, stopped ADC clock);
       extra bench run ``zero_taps`` (zero taps above the last valid offset
       against the model)
   * - S2
     - Saturating stored forward metrics at 8 bits lets a wrong path win:
       with four wrong LLRs of 90 among correct ones of 127, a path whose
       forward metric is 381 worse is stored as 255 below the best and wins
       by 105.
     - serious
     - The decoder scales its input LLRs by 1/4 and clips them to +/-31, so
       the metric spread is at most 248 and the stored distances are exact.
     - decoder unit test with the stated case
   * - S3
     - At a steady 1.5 m/s the window drifts a whole block in 0.55 s, and a
       sync one sample early or late discards a block, so the host cannot
       realign.
     - serious
     - A sync within ``SYNC_TOLERANCE`` samples of the expected boundary is
       a valid boundary. Each block's start address is stored and the shift
       is taken off the resampler positions.
     - bench run ``drift``
   * - M1
     - The hydrophone FFTs use the work pair as their ping-pong partner while
       it holds the soft-symbol spectrum that the combiner reads next, so
       the spectrum is overwritten.
     - serious
     - The work pair is split. The hydrophone FFTs run one hydrophone pair
       at a time with addresses 0 to 127 as scratch, and the soft-symbol
       vector and its spectrum stay at addresses 128 to 191.
     - bench run ``workload`` (decoded bits against the model)
   * - M2
     - A front-end read has priority over a waiting ADC write in the plan,
       but the front end reads one macro in almost every cycle for about
       1,000 cycles, so the write can wait longer than one frame period.
     - minor
     - A sample write has priority, announced a cycle ahead, and the front
       end waits one cycle.
     - bench run ``workload``; front end unit test
   * - C1
     - The interface specification still listed the bus pins on
       ``clk_div4`` and gave nibble 0 at 1 to 4 core cycles after ``send``.
       With the bus registers on ``clk`` it reaches the pins 2 to 5 cycles
       after it, and the window that the bench checks was not stated.
     - minor
     - The out_top table, the latency and the window are stated in the
       interface specification.
     - bench output receiver; control unit test ``out``
   * - C2
     - The bus registers at the boundary run on ``clk``, not on ``clk_div4``
       or a phase of it, so their timing to ``out_clk`` needs a multicycle.
     - minor
     - Not changed in this release. A second divider flop that rises one
       core cycle after ``clk_div4`` would clock them with the same pin
       timing and no exception. The multicycle is backed by the bench's
       assertion on every bus change.
     - bench output receiver; sign-off output hold (``b10``: +7.87 ns)
   * - C3
     - The ``port_update`` enable is redundant once timing is met, since the
       stage holds its value for four core cycles, so a mutant that drops it
       gives the same pin waveforms.
     - minor
     - Kept, so that the bus takes each nibble on one stated edge. Such a
       mutant would survive for that reason.
     - none
   * - C4
     - The control unit test still expected the first nibble 1 to 4 cycles
       after ``send``.
     - minor
     - The test expects 2 to 5 cycles.
     - control unit test ``out``
   * - E1
     - The plan writes the database, netlist and GDS but not the chain
       definitions and the test pin map. Chain 2 loses the two flops of
       ``u_rst_out`` and its eight lockup latches and gains ``stage_update``,
       so the scan simulation, the chain check and the hand-off would read
       1,829 flops and ten latches where the netlist has 1,828 and two.
     - serious
     - The ECO script writes every chain definition and the pin map again
       from release 1.0's, with the changes that it makes to the netlist.
     - ``scripts/scan_sim.py`` and ``scripts/check_final.py`` on the ECO's
       final netlist
   * - E2
     - With no register on ``clk_div4`` the clock report prints no register
       for it, and the skew check finds no figures for its budget, so both
       fail at every corner. The plan also named the divider as a
       ``clk_div4`` register, which it is not.
     - serious
     - The patched clock report lists a tree without registers with what it
       drives, and the patched skew check reports a ``clk_div4`` tree that
       feeds only the ``out_clk`` pad as not judged and fails on any other
       sink. The plan is corrected.
     - ``scripts/check_final.py`` on release 1.0 (judged, 16 registers) and
       on the ECO's database
   * - E3
     - ``send`` is internal, and the bench and the unit test accepted a
       window that holds both the early and the late launch, so no planned
       test could fail on release 1.0. A mutant that moves the enable's
       decode by two counts keeps the nibbles and their phase to
       ``out_clk``.
     - serious
     - The unit test ``out`` expects nibble 0 at exactly S + 2, S + 5, S + 4
       and S + 3 for the four divider phases at ``send``. The bench checks
       the spacing of every nibble and the exact cycle of each block's first
       nibble, from the ``send`` edge and the rule of the interface
       specification. It fails on release 1.0's RTL (46,123 against 46,127
       cycles on ``workload``).
     - control unit test ``out``; bench runs ``workload``, ``backtoback``,
       ``noisy``, ``drift``, ``errors``
   * - E4
     - Removing the lockup latches leaves their tie cells without a load.
     - minor
     - The ECO removes every buffer, delay and tie cell left without a load
       by the cells that it removes. The stage's clock subtree is kept, since
       the stage hangs from the core tree through it.
     - the ECO's log; sign-off ``frozen``
   * - E5
     - The plan changed no document, and the reset table, the output
       interface, the test mode text, the ``out_top`` table and the conflict
       row on decoder writes would describe release 1.0. The row on decoder
       writes did not say whether a write at the launching edge reaches the
       nibble.
     - minor
     - The interface, system and integration specifications and the
       floorplan describe release 1.1. A nibble carries the store as it was
       before the launching edge.
     - bench and control unit test ``out``
   * - E6
     - The bus registers stay on ``clk`` with the output multicycle (C2).
       With the stage loading only at the edge at which ``clk_div4`` rises, a
       bus clock one core cycle later would need no exception.
     - minor
     - Not changed in release 1.1, which moves only the stage. A bus clock
       would add a divider flop and a test clock mux at the pins. The
       multicycle stays with its bench assertion.
     - bench output receiver; sign-off output hold
   * - P1
     - A read-data register gated by the functional enable stays shut in the
       ``mbist`` mode, where the BIST controller holds the functional
       enables low, so every good macro fails. A gate on a macro's clock
       branch also stops ``A_BIST_CLK``, and a gate opened by the current
       cycle's enable loses the last read of a burst.
     - serious
     - No gate on a macro's clock branch. The read gate opens on
       ``read_pins_q``, the cycle after a functional or BIST read at the
       macro's pins.
     - memory BIST pass and fail on the final netlist; memory unit test
       (a read gate opened by the current cycle's read fails it); read-gate
       checks of ``scripts/power_checks.py``
   * - P2
     - Version 1 in the IDCODE changes ``tdo`` in an IDCODE scan, which the
       locked bench compares, and a bench that did not compare it would
       leave the revision ties unchecked.
     - serious
     - Release 2.0 keeps version 0, so the locked bench checks every
       IDCODE bit and the ties' values. The first metal-only revision sets
       version 1 with its own bench change.
     - bench run ``tap`` on RTL and both netlists
   * - P3
     - Every power change is invisible at the pins, so a gate enable held
       high again survives the locked bench.
     - serious
     - Each power change has a check of its own outside the locked set,
       run with the locked bench on RTL and netlists. A survivor that no
       check can show is listed.
     - ``scripts/power_checks.py``; mutants of the sign-off draw
   * - P4
     - About 100 spare flops fail the rule that every flop but the TAP's is
       on a chain, and a spare with a tied clock stitched into a chain
       blocks every bit behind it.
     - minor
     - Spares are excluded by name from the chain rule and the scan
       scripts.
     - scan shift simulation through every chain; chain check of
       ``scripts/check_floorplan.py``
   * - P5
     - A 200 um grid leaves points 141 um from a group, and the 120 um
       channels between macro rows hold a grid row only when one falls
       inside them.
     - minor
     - At least one group every 200 um along each channel, and the largest
       distance from a logic cell to a group measured.
     - spare check of ``scripts/check_floorplan.py`` on the placed design
   * - G1
     - One gate on the decision store with the hold path removed would let
       all 252 bits take ``dec_bit`` on every decoder write, so every nibble
       after the first carries the wrong bits.
     - serious
     - The store keeps its per-bit address decode under the gate.
     - bench run ``workload`` (every nibble against the model); control unit
       test ``out``
   * - G2
     - A counter gate opened by the clear pulse of the cycle after the
       CLEAR write would miss the clear, and the counter would keep 7 or
       load 8.
     - serious
     - The gate opens on the same clear signal, in the same cycle, that the
       counter's load condition used.
     - bench run ``registers``; control unit test ``spi``
   * - G3
     - A counter gate opened by every counted event lets a saturated counter
       wrap to 0.
     - minor
     - The enable holds the saturation term.
     - control unit test ``spi`` (overruns saturate)
   * - G4
     - An SPI output register gated by the SPI clock edge alone misses its
       load at a frame start, and the next frame's first bit carries the
       last frame's data.
     - minor
     - The gate opens on all three load conditions: frame start, end of the
       header and SPI clock edge.
     - bench run ``registers``; control unit test ``spi``
   * - G5
     - One read enable for the two-port LLR wrapper leaves port B's read
       register shut in BIST pass 2, which reads port B alone.
     - serious
     - Each port has its own request and read gates, opened by its own
       request and ``read_pins_q``.
     - memory BIST pass and fail on the final netlist; memory unit test
   * - G6
     - A gate that is open in reset is still open at the edge at which the
       core reset is released, where the register's data input is its next
       value, so a missed reset removal would load it.
     - minor
     - Not changed. Reset removal is a sign-off timing check in every mode
       and corner.
     - sign-off ``slack`` (removal)
   * - G7
     - The plan did not say which gated banks have a reset, and a gated bank
       with a reset and a closed gate stays unknown in a simulation that
       starts in reset.
     - minor
     - The power chapter lists the gated banks with a reset, whose gates
       open in reset. The other gated banks have none.
     - four-state reset simulation on the final netlist; bench run
       ``resets``
   * - G8
     - In the capture mode the sample write requests now hold when their
       enable is low, where release 1.1 loaded them, so capture responses
       differ from release 1.1's.
     - minor
     - Not changed. The project delivers the chains and their shift
       simulation, and no pattern set.
     - scan shift simulation through every chain
   * - G9
     - A request gate opened by the request already at the pins would send
       the first access after an idle gap with the previous address.
     - minor
     - The request gate opens on ``men`` of the request that the wrapper
       takes in at that edge, before ``func_hold``, as the load enable did.
     - memory unit test; request-gate checks of ``scripts/power_checks.py``
   * - V1
     - A BIST read was loaded into the read-data register two edges after
       the macro read, since the BIST request reaches the macro pins without
       the wrapper's registers. In back-to-back BIST reads the compare saw
       the next address's word, and between a read and a write it relied on
       the macro holding its output. Release 1.1 behaved so.
     - serious
     - The wrapper flags a BIST read from the request at the pins, so the
       read gate opens in the cycle after the macro reads, and the BIST
       compare is one stage shorter.
     - ``read_after_access`` of ``scripts/power_checks.py``; control unit
       test ``mbist``; memory unit test; memory BIST pass and fail on the
       final netlist
   * - T1
     - The frozen start of the revision is the base that ``make`` rebuilds,
       so a rebuild that places differently (another tool build or thread
       count) passes base layers, placement and clock trees against itself,
       and the layer comparison names only metal masks, while the new masks
       no longer fit the wafers of release 2.0.
     - serious
     - The rebuilt base's final netlist and DEF are held to digests
       committed from run ``r21`` (``eco/base.sha256``), and the revision
       build stops before any change when either differs.
     - digest step ``rev-base`` of the release run; stopped on a copy of
       ``r21``'s DEF with one added line
   * - T2
     - Incremental routing on the whole database also moves neighbouring
       nets and clock trunks, so more nets are rerouted than planned and
       the clock arrivals change where no hold cell can be added.
     - serious
     - Only the changed nets are routed, in a scratch session from the DEF
       with every other net held as special wiring, and their wiring is
       spliced back. The supply grid layers are frozen.
     - ``frozen`` (base layers, clock trees, grid layers) and the
       ``nets_rerouted`` goal of the revision's sign-off; the splice
       script's own comparison of every other net; skew and timing in
       every mode
   * - T3
     - The five counters' bit-0 flops share one nearest group, whose two
       NAND2, two inverters and one AOI21 serve two counters in the planned
       forms, so taking the nearest group for each counter runs out of
       cells or drives one net from two outputs.
     - minor
     - The group's MUX2 (select on the clear) is a third form, so one group
       serves three counters, and the cells are assigned over the two
       nearest groups by the least estimated wire, which the script's plan
       lists.
     - log of ``eco/revision.tcl``; LVS on the filled GDS
   * - T4
     - A clear one cycle before the event was to read 0, but the count is 0
       after the clear's edge and 1 after the event's, so a bench written
       from that text fails on correct RTL and netlists.
     - minor
     - The counters count from the clear's own cycle on. A clear in the
       event's cycle or one cycle before reads 1, one cycle after reads 0.
     - the bench patch's clears at the three offsets, on the patched RTL
       and the revision's netlist
   * - U1
     - The rewind used the frequency word alone. With KI = 15 the word stays
       0, so at a 1 kHz carrier offset the first-order loop locks with a
       lag and the second run started about 3.35 rad from the carrier phase,
       and a slow integrator left the share that the proportional term
       carried.
     - serious, at gains other than the reset values
     - The second run starts from ``2 theta_h(128) - theta_h(256)`` of the
       pull-in run, the loop's advance over outputs 128 to 255 taken twice
       (front end specification, Training runs). In the model at 1 kHz of
       either sign (flat channel, 28 dB, start phases within 1.2 rad, 20
       streams a setting), KP 0 to 3 with KI 15, KP 0 with KI 7 to 9, KP 1
       with KI 8 and 9 and the reset gains decode every stream.
     - ``first_order_plus_1khz`` and ``first_order_minus_1khz`` (model and
       extra bench), the unit case ``first_order``
   * - U2
     - A set-back from the loop's advance over outputs 128 to 255 is only as
       good as the lock at output 128, and a loop still ringing there starts
       the second run off by about twice its error. At the reset gains,
       outputs of about 280 and up to 1 kHz of carrier offset, the second
       run starts more than 0.1 rad off from start phases beyond 0.6 to
       0.8 rad with no offset and beyond 0.2 to 1.3 rad at 1 kHz, by up to
       0.89 rad with no offset (from 3.1 rad) and 1.08 rad at 1 kHz. From
       2.8 rad to pi it starts 0.61 to 1.08 rad off, where the frequency
       word alone gave 0.01 to 0.24 rad. At PLL_GAINS 0x0072 with no offset
       from the same phases it starts 0.04 to 0.23 rad off (1.12 to
       1.49 rad with the frequency word alone). Front end model, training
       block without noise, start phases 0.1 rad apart
       (``model/start_error.py``).
     - minor
     - No change. From start phases within 2.4 rad the second run's outputs
       are back within 0.1 rad by output 25; from 2.5 rad to pi they stay
       more than 0.1 rad off up to output 27 at some phases and up to
       outputs 64 to 120 at others, with a ring of up to 0.18 rad after
       output 32. The next block starts from the first run's state. The
       phase cases decode with 0 wrong bits. Over 24 to 30 streams of the
       ``drift``, ``noisy`` and ``workload`` settings the model loses fewer
       bits in total than with the frequency word alone (7,193, 1,023 and 3
       against 8,409, 1,209 and 67).
     - the model test of the lock near pi and the unit case ``pullin``,
       which fail and are listed in the README's open items
   * - U3
     - "``first_iter`` or ``train`` high and ``pull_in`` low" reads two
       ways, and ``first_iter`` is not stated for a training block, so
       ``WINDOW_ERRORS`` can count a clamped training block twice.
     - minor
     - The front end specification names each run with ``pull_in`` low and
       either ``first_iter`` or ``train`` high, and the system
       specification states that ``first_iter`` is high for the whole
       training block.
     - the model's unit test of a clamped pull-in run; the front end unit
       bench
   * - U4
     - The register map samples ITERATIONS "at block start", while the
       Conflicts table uses the value of the take's cycle, about 61,000
       cycles later.
     - minor
     - The ITERATIONS and TRAIN_PERIOD rows say that they are sampled in the
       cycle in which the sequencer takes the block.
     - the bench's ``train_period_*`` runs
   * - U5
     - A BIST start one cycle before a block becomes ready is accepted, and
       the block, taken when the run ends, is decoded from zeroed samples,
       sent and counted, and later data blocks use zero channel estimates
       until the next training block. "Lost" does not say this.
     - minor
     - The Memory BIST section states that outcome. A training block
       forced after a run would be a new function and is not made.
     - none; the text only
   * - U6
     - The version ties' text speaks of tie-lows moving to tie-highs only,
       and the locked bench expects IDCODE 0x07E51001, so a new version
       number fails its ``tap`` run.
     - minor
     - The IDCODE keeps version 0, and the version ties are release 2.0's.
     - the locked bench's ``tap`` run on the RTL and both netlists
