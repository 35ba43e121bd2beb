Complete sign-off run
=====================

``make signoff`` ran on run ``b12`` at ee3d724 (RTL d7782c6; synthesis to
placement at 16b9485, tree step and routing at 0e19088, routed repair at
b5fd639; build folder ``b12``): ``signoff run signoff/teq_chip.toml -D
build=<b12> --out <signoff_b12>`` in every mode at the slow, typical and
fast corners, the main, density and pad decks included, on the GDS with
seal ring and density fill, followed by the project's own checks. The make
ran the finish step's GDS merge and the density fill again first. The
sign-off command took about 40 minutes and ended with ``SIGNOFF PASS
teq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The
project's clock skew check failed, so the make ended with an error; that
item stands in ``signoff/pending``.

The extra deck rules (the maximal deck flat and the latch-up rules) were
left out, as ``signoff/teq_chip.toml`` says. On run ``b6`` they ran for over
two hours without ending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, bench, goals
     - pass
     - 17 bench items, 5 iterations, latency 46,372 cycles; die 9.69 mm2
       (goal 9.70 mm2)
   * - coverage, mutants
     - pass
     - 277 of 277 coverage items; mutant bars met, 5 survivors
   * - gatesim
     - pass
     - 24 of 24, every run on the synthesized and the final netlist
   * - size, structure
     - pass
     - 80,919 logic cells, buffers and ties aside (ceiling 93,000), 11,076
       registers
   * - equiv, rtl
     - pass
     - rtl 7 of 7: every register and macro input compared with the RTL
   * - crossings
     - pass
     - 16 of 16
   * - placement, macros, grid, routing, antenna
     - pass
     -
   * - power, ir
     - pass
     - 77.1 mW over the peak window; static drop 0.36% (VDD) and 0.37% (VSS),
       against 1.6%, fed at the six pads of each rail
   * - drc
     - pass
     - 3 of 3 on the filled GDS; the 865 pad exit markers (Pad.fR) inside
       the black boxes are not counted
   * - lvs
     - pass
     - 27 of 27 on the filled GDS
   * - corners, parasitics, sdc, exceptions, constrained
     - pass
     - sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3
   * - clocks
     - pass
     - 52 of 52: clock-pin slew at typical and port skew in every mode
   * - slack
     - pass
     - 105 of 105: setup +0.045 ns at the slow corner in func and capture
       (``u_seq_mux.work_fft_q`` to ``u_work0.din_q[26]``), hold +0.078 ns
       at the fast corner (``u_bcjr.work1_req[137]`` to ``u_work1.wen_q``),
       output hold +8.63 ns
   * - electrical
     - pass
     - 46 of 46; the nine output pads under their board loads are held to
       their delay tables
   * - record
     - pass
     - 22 of 22, against the figures recorded from ``b12`` before the run

Project checks in the same ``make signoff`` (``scripts/``):

.. code-block:: text

   UTILIZATION: PASS 52.8% (53 +- 2%)
   CORE_ASPECT: PASS 1.279 (1.3 at most)
   SCAN_TRACE: PASS 6 chains, 10977 of 10977 scan flops, 52 lockup latches (30, 12, 10, 0, 0, 0), 0 problems
   SCAN_BALANCE: PASS 1829 to 1830 flops, 0.05% (2% at most)
   SCAN_ENDS: PASS 0 chains end on a first synchronizer stage (stage1_q) (none)
   HOLD_BUFFERS: PASS 2363 cells, 38580 um2, 2.32% of cell area (under 8%)
   CLOCK_SKEW clk slow: FAIL skew 1.108 ns, 10758 registers, insertion 2.513 to 3.621 ns, median 2.922 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: FAIL skew 0.796 ns, 10758 registers, insertion 1.619 to 2.416 ns, median 1.883 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: FAIL skew 0.621 ns, 10758 registers, insertion 1.122 to 1.743 ns, median 1.312 ns (budget 0.350 ns)
   CLOCK_SKEW adc_clk, clk_div4, tck: PASS at every corner (adc_clk 0.210 ns at slow)
   MACRO_ADVANCE slow: PASS 11 macros, advance 0.968 to 1.291 ns
   MACRO_ADVANCE fast: PASS 11 macros, advance 0.450 to 0.633 ns
   PHYSICAL CHECK FAIL: 3 failed
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10977 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown

The clock report lists the divider register that drives the clock mux
apart from the core tree (``u_core.u_clk_div.count_q[1]``, tapped ahead on
purpose, see Floorplan and clocking, section Output tree).

Test results on the final netlist
---------------------------------

The three simulations run on ``results/6_final.v`` of ``b12`` with the kit's
cell models, from ``make signoff`` (commands as the Makefile gives them).

``python3 scripts/scan_sim.py <b12>`` enters test mode through the TAP and
shifts a 512-bit pattern through every chain at the shift rate:

.. code-block:: text

   tap: instruction capture 0x1
   tap: test_mode read back 1
   shift: 2342 shifts, 2342 out_clk edges
   chain  in           out           flops latches  found  result
   chain0 adc_data[0]  out_data[0]    1829      30   1829  pass
   chain5 adc_data[5]  out_start      1830       0   1830  pass
   scan_shift: PASS 6 of 6 chains, 10977 flops

``python3 scripts/mbist_sim.py <b12>`` starts the BIST through the TAP, once
on clean macros and once with a stuck bit in each of two macros, and reads
the status register:

.. code-block:: text

   run u_llr: u_core.u_llr.u_macro B_DOUT[5] stuck at 0
     mbist: run bit set at 7.200 us, invert 0
     mbist: result done=1 fail=10000000000
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr

``python3 scripts/reset_xsim.py <b12>`` runs Icarus in four states from an
unknown start, pulses ``rst_n`` alone for 1,100 ns and samples every control
output:

.. code-block:: text

   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)

Hand-off views
--------------

``make handoff`` ran on the same build after the sign-off, at ee3d724. The
make ran the finish step's GDS merge and the density fill again before the
views were written, and the views read the sign-off's parasitics of
``b12``:

.. code-block:: text

   handoff gds teq_chip, seal ring sealring_top, density fill on Activ, GatPoly and Metal1 to Metal5
   handoff slow parasitics .../signoff_b12/parasitics/slow_1p08V_125C.spef, every routed net annotated, 728 drivers without wires
   handoff netlist teq_chip.v without 14 physical masters
   handoff pad map pads.txt, 61 pads
   handoff scan chains, 11029 flops and latches found in the database
   handoff constraints func.sdc flattened, read back alone with the slow SPEF, no warnings
   HANDOFF: PASS 22 views in <b12>/handoff (every view built, none empty)

The drivers without wires are ports, pad outputs and the tree builder's
dummy clock loads. Each corner's Liberty and SPEF were written in a session
of their own.

The record was written from ``b12`` before the run by ``signoff run
signoff/teq_chip.toml -D build=<b12> --only
bench,size,placement,routing,power,ir,slack,clocks,sdc,exceptions,constrained,electrical
--record``. That run also showed that nothing failed any longer under the
pending rows of slack and electrical, which were then taken out of
``signoff/pending``.

``signoff run signoff/teq_chip.toml -D build=<b12> --release`` ran on the
same build after the hand-off, from the working tree of ee3d724 with the
pending row of e5f5d0f (no flow input changed since b5fd639), and ended with ``SIGNOFF PASS teq_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` in about 40 minutes. It left
the kit's extra deck rules out, as for any release of over 10,000 cells.
The project's clock skew check is not part of that command and still fails
(``signoff/pending``).

The causes behind the changes since ``b11`` are in ``back_end_6.rst``.
