Complete sign-off run
=====================

``make signoff`` ran on run ``b11`` (RTL d7782c6; flow of 2be8c71 through
routing, the routed repair stage of 7fcf76d; sign-off at 4af6fea, build
folder ``b11``): ``signoff run signoff/teq_chip.toml -D build=<b11> --out
<signoff_b11>`` in every mode at the slow, typical and fast corners, the main,
density and pad decks included, on the GDS with seal ring and density fill,
followed by the project's own checks. The sign-off command took about 52
minutes and ended with ``SIGNOFF OPEN teq_chip (not signed off): 26 passed;
open: slack, electrical, record``. Every item that failed was on the pending
list. The run was started from a work tree beside the repository, where the
locked limits' source is absent, so ``lock`` printed N/A; ``signoff lock`` in
the repository passes on the same files.

The extra deck rules (the maximal deck flat and the latch-up rules) were
left out, as ``signoff/teq_chip.toml`` says. On run ``b6`` they ran for over
two hours without ending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - design, bench, goals
     - pass
     - 17 bench items, 5 iterations, latency 46,372 cycles
   * - coverage, mutants
     - pass
     - 277 of 277 coverage items; mutant bars met, 5 survivors
   * - gatesim
     - pass
     - 24 of 24, every run on the synthesized and the final netlist
   * - size, structure
     - pass
     - 80,919 logic cells, buffers and ties aside (ceiling 93,000), 11,076
       registers; die 9.69 mm2 (goal 9.70 mm2)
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
     - 76.8 mW over the peak window; static drop 0.34% (VDD) and 0.36% (VSS), against 1.6%,
       fed at the six pads of each rail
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
     - open
     - setup met in func, shift, mbist and jtag at every corner; capture
       -0.930 ns at the slow corner on 4 endpoints in the output stage
       (``u_out.u_stage.active`` to ``u_out.u_stage.out_data[3]``); hold
       -0.041 ns at the fast corner on one endpoint
       (``u_fe.u_loop.spec1_req[80]`` to ``u_spec1.din_q[16]``) in every
       mode; output hold met
   * - electrical
     - open
     - slow corner: 12 pins over their slew limit (worst ``u_llr``
       ``B_ADDR[1]``, 0.857 ns against 0.595 ns) and 9 over their
       capacitance limit (worst ``u_spec0`` ``A_DOUT[58]``, 90.2 fF against
       64 fF), all at macro pins; 2 and 2 at typical, 0 and 1 at fast
   * - record
     - open
     - 8 of 11: the figures of run ``b9`` were on record, and the bench,
       setup and hold figures moved

Project checks in the same ``make signoff`` (``scripts/``):

.. code-block:: text

   UTILIZATION: PASS 52.9% (53 +- 2%)
   CORE_ASPECT: PASS 1.279 (1.3 at most)
   SCAN_TRACE: PASS 6 chains, 10977 of 10977 scan flops, 52 lockup latches (30, 12, 10, 0, 0, 0), 0 problems
   SCAN_BALANCE: PASS 1829 to 1830 flops, 0.05% (2% at most)
   SCAN_ENDS: PASS 0 chains end on a first synchronizer stage (stage1_q) (none)
   HOLD_BUFFERS: PASS 2931 cells, 47871 um2, 2.87% of cell area (under 8%)
   CLOCK_SKEW clk slow: FAIL skew 1.328 ns, 10759 registers, insertion 2.525 to 3.854 ns, median 2.939 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: FAIL skew 0.916 ns, 10759 registers, insertion 1.633 to 2.548 ns, median 1.894 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: FAIL skew 0.680 ns, 10759 registers, insertion 1.134 to 1.814 ns, median 1.321 ns (budget 0.350 ns)
   CLOCK_SKEW adc_clk, clk_div4, tck: PASS at every corner (adc_clk 0.215 ns at slow)
   MACRO_ADVANCE slow: PASS 11 macros, advance 1.012 to 1.473 ns
   MACRO_ADVANCE fast: PASS 11 macros, advance 0.444 to 0.698 ns
   PHYSICAL CHECK FAIL: 3 failed
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10977 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown

Test results on the final netlist
---------------------------------

The three simulations run on ``results/6_final.v`` of ``b11`` with the kit's
cell models, from ``make signoff`` (commands as the Makefile gives them).

``python3 scripts/scan_sim.py <b11>`` enters test mode through the TAP and
shifts a 512-bit pattern through every chain at the shift rate:

.. code-block:: text

   tap: instruction capture 0x1
   tap: test_mode read back 1
   shift: 2342 shifts, 2342 out_clk edges
   chain  in           out           flops latches  found  result
   chain0 adc_data[0]  out_data[0]    1829      30   1829  pass
   chain5 adc_data[5]  out_start      1830       0   1830  pass
   scan_shift: PASS 6 of 6 chains, 10977 flops

``python3 scripts/mbist_sim.py <b11>`` starts the BIST through the TAP, once
on clean macros and once with a stuck bit in each of two macros, and reads
the status register:

.. code-block:: text

   run u_llr: u_core.u_llr.u_macro B_DOUT[5] stuck at 0
     mbist: run bit set at 7.200 us, invert 0
     mbist: result done=1 fail=10000000000
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr

``python3 scripts/reset_xsim.py <b11>`` runs Icarus in four states from an
unknown start, pulses ``rst_n`` alone for 1,100 ns and samples every control
output:

.. code-block:: text

   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)

Hand-off views
--------------

``make handoff`` ran on the same build after the sign-off, from a clean
checkout of c7ca6d5 (no flow input changed since 7fcf76d). The make ran the
finish step's GDS merge and the density fill again before the views were
written, and the views read the sign-off's parasitics of ``b11``:

.. code-block:: text

   handoff gds teq_chip, seal ring sealring_top, density fill on Activ, GatPoly and Metal1 to Metal5
   handoff slow parasitics .../signoff_b11/parasitics/slow_1p08V_125C.spef, every routed net annotated
   handoff netlist teq_chip.v without 14 physical masters
   handoff pad map pads.txt, 61 pads
   handoff scan chains, 11029 flops and latches found in the database
   handoff constraints func.sdc flattened, read back alone with the slow SPEF, no warnings
   HANDOFF: PASS 22 views in <b11>/handoff (every view built, none empty)

``signoff run signoff/teq_chip.toml --release`` was not run, since four items
stay pending (``signoff/pending``), and the chip is not signed off.

The record was written again from ``b11`` after the run by ``signoff run
signoff/teq_chip.toml -D build=<b11> --only
bench,size,placement,routing,power,ir,slack,clocks,sdc,exceptions,constrained
--record``, and the record row was then taken out of ``signoff/pending``.

The causes behind the open items are in ``back_end_5.rst``.
