Release 1.0
===========

Release 1.0 is commit 59822ac, built, signed off and handed off in one run
(``r10``). The commit was cloned beside the project's checkout, so that the
sign-off command finds the locked limits and compares them, with an empty
build folder and the thread count pinned at 8. Nothing else was built or
checked out in that clone. The two commands were

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8
   make handoff NUM_CORES=8

Four changes since run ``b14`` went into the commit, each in a commit of its
own. The routed clock balancing removes a tree buffer left without loads and
every buffer above it that is then left without one. The routed repair reads
the macros' limits from their slow Liberty. The GDS merge and density fill
run only when the routed database or the seal ring has changed, so that
``make handoff`` and a second ``make signoff`` rebuild nothing on a finished
build. ``make signoff`` passes ``SIGNOFF_ARGS`` to the sign-off command. The
locked limits of the ECO configuration were copied first, and ``lock``
compared both locked files.

Verdicts
--------

``make signoff`` ran from 05:12 to 08:00 (10,056 s) and ended with exit code
0. The flow took 1 h 55 min to the filled GDS, the sign-off command 43 min,
and the project's checks 10 min.

.. code-block:: text

   SIGNOFF PASS teq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PHYSICAL CHECK PASS: 0 failed
   TM2_SPACING: PASS 0 violations, worst 5.000 um (TM2.bR: 5 um beside lines wider than 5 um over runs above 50 um)
   scan_shift: PASS 6 of 6 chains, 10977 flops (every chain shifts its 512-bit pattern through exactly its listed length)
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr (11 of 11 clean, each faulted macro alone)
   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)
   make signoff exit 0 after 10056 s

The sign-off report is marked ``release``, and every check had a verdict:
lock 2 of 2, record 22 of 22, drc 3 of 3, lvs 27 of 27, slack 105 of 105,
clocks 52 of 52, bench 17 of 17, gatesim 24 of 24, coverage 277 of 277,
mutants 2 of 2 (90% of all mutants and 90% of the control mutants caught).

``make handoff`` took 207 s and ended with exit code 0. It merged and filled
no GDS (``6_final.gds`` and ``6_final_filled.gds`` kept their times of 07:05
and 07:07). The flow's placement gate, a check that writes only its log, ran
again on the way.

.. code-block:: text

   handoff slow parasitics build/signoff/parasitics/slow_1p08V_125C.spef, every routed net annotated, 728 drivers without wires
   HANDOFF: PASS 22 views in /work/rel10/build/teq_chip/handoff (every view built, none empty)

The 728 drivers without wires are the clock tree builder's dummy loads and
the ports, one fewer than on ``b14``, whose extra one was the tree buffer
that the balancing left without a load.

Figures against ``b14``
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b14``
     - ``r10``
   * - Setup slack, worst of all modes (ns)
     - +0.264
     - +0.229
   * - Hold slack, worst of all modes and corners (ns)
     - +0.093
     - +0.094
   * - Core clock skew, slow / typical / fast (ns)
     - 0.410 / 0.343 / 0.298
     - 0.409 / 0.343 / 0.296
   * - Macro clock advance, slow (ns)
     - 0.971 to 1.317
     - 0.971 to 1.316
   * - Hold cells
     - 2,383 (2.34%)
     - 2,382 (2.34%)
   * - Cell area (um2)
     - 1,682,070
     - 1,681,891
   * - Power over the peak window (mW)
     - 77.26
     - 77.18
   * - Static IR drop, VDD / VSS
     - 0.36% / 0.37%
     - 0.36% / 0.37%
   * - Workload latency (cycles)
     - 46,372
     - 46,372

The first balancing pass moved the same 12 subtrees as on ``b14`` and then
removed ``clkbuf_3_2_2_core_clk_regs``, ``clkbuf_3_2_1_core_clk_regs`` and
``clkbuf_3_2_0_core_clk_regs``, a chain whose last load had moved, so it
routed 28 nets again. The second pass found every subtree inside the window.
The routed repair then placed 123 and 9 macro pin buffers, 13 and 3 buffers
and 72 hold buffers in its two passes, and its own view ended at +0.02 ns of
setup and +0.10 ns of hold. The worst setup path is the one of ``b14``
(``u_seq_mux.work_fft_q`` to ``u_work0.din_q[26]``, 0.229 ns). Its 35 ps
loss lies at the start point: the load on ``work_fft_q`` grew from 189.8 fF
to 201.8 fF in the routing, which slows the flop's output by 25 ps and the
first buffer behind it by 9 ps (``timing/func/slow_1p08V_125C/setup.rpt`` of
both sign-off runs). Every later stage and the capture clock are within
1 ps of ``b14``'s. The loss lies within the record's tolerance
(2% of the period), and ``record`` passed against the figures of ``b14``.
``runs/signoff.csv`` was written again from this run with ``--record``, in a
commit that changes no flow input.

Not checked
-----------

The extra deck rules stay out, as ``signoff/teq_chip.toml`` says. The
antenna rule on the pads' inputs is not checked by the sign-off command for
want of antenna values in their LEF.
