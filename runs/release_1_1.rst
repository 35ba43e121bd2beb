Release 1.1
===========

Release 1.1 is commit e6b1707, built, signed off and handed off in one run
(``r12``). As for release 1.0, the commit was cloned beside the project's
checkout, so that the sign-off command finds the locked limits and compares
them, with an empty build folder and the thread count pinned at 8. The two
commands were

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release NUM_CORES=8
   make handoff NUM_CORES=8

``make signoff`` built release 1.0 from the checkout to the filled GDS,
signed it off, ran the project's checks on it, then copied the project into
the ECO's build folder, applied the patches in ``eco/``, ran the ECO on
release 1.0's final database, synthesized the patched RTL for the
equivalence check, and signed off release 1.1 with its own configuration
and the patched copy's checks. It is the first run of ``make signoff-eco``
itself; run ``r11`` ran the same ECO targets and sign-off command by hand.

Verdicts
--------

``make signoff`` ran from 10:39 to 15:36 (17,782 s) and ended with exit code
0. Release 1.0's flow took 2 h 08 min to the filled GDS (a CI run shared
the machine for its first 16 minutes), its sign-off 45 min and the project's
checks 10 min. The ECO took 56 min to the filled GDS, release 1.1's sign-off
ended at 15:27, and the patched copy's checks took 9 min.

.. code-block:: text

   SIGNOFF PASS teq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PHYSICAL CHECK PASS: 0 failed
   TM2_SPACING: PASS 0 violations, worst 5.000 um (TM2.bR: 5 um beside lines wider than 5 um over runs above 50 um)
   scan_shift: PASS 6 of 6 chains, 10977 flops (every chain shifts its 512-bit pattern through exactly its listed length)
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr (11 of 11 clean, each faulted macro alone)
   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)

   PASS  frozen       5 of 5 items passed, 457 s
           note: placement: frozen.except allows 21 changes
   PASS  drc          3 of 3 items passed, 2522 s
   PASS  lvs          27 of 27 items passed, 2770 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS teq_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   TM2_SPACING: PASS 0 violations, worst 5.000 um (TM2.bR: 5 um beside lines wider than 5 um over runs above 50 um)
   scan_shift: PASS 6 of 6 chains, 10976 flops (every chain shifts its 512-bit pattern through exactly its listed length)
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr (11 of 11 clean, each faulted macro alone)
   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)

Both sign-off reports are marked ``release``, and in both ``lock`` compared
the two locked limit files and ``record`` compared 22 figures with
``runs/signoff.csv``. The three skew items that are not judged belong to the
``clk_div4`` tree, which in release 1.1 feeds only the ``out_clk`` pad.

``make handoff`` took 168 s and ended with exit code 0. It merged and filled
no GDS and ran no ECO step again (``6_final_filled.gds`` of the ECO kept its
time of 14:38).

.. code-block:: text

   handoff slow parasitics .../signoff_eco1/parasitics/slow_1p08V_125C.spef, every routed net annotated, 728 drivers without wires
   handoff scan chains, 11020 flops and latches found in the database
   HANDOFF: PASS 22 views in .../teq_chip_eco1/handoff (every view built, none empty)

The hand-off's ``MANIFEST.txt`` reads ``commit unknown, with changes``,
because release 1.1's views are written by the patched copy of
``scripts/handoff.sh`` in the ECO's build folder, which is no git checkout.
The views come from commit e6b1707 with ``eco/rtl.patch`` and
``eco/bench.patch`` applied.

Reproduction
------------

Both layouts came out the same as in the runs that were recorded before.
Release 1.0's final netlist and DEF are byte for byte those of run ``r10``
(same MD5 sums), and every figure of its sign-off report is the same but
the simulators' run times. The ECO's final netlist and DEF are byte for
byte those of run ``r11``, although ``r11`` ran the ECO on 6 threads and
this run on 8. The ECO edit logged the same lines as in ``r11`` (tap on
``clknet_3_6_2_core_clk_regs`` at an estimated 2.406 ns, output reset from
``net34464``, 18 cells added or moved, 69 nets routed again), and every
figure of release 1.1's sign-off report is that of ``r11`` but the
simulators' run times.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``r12``, as ``r10``)
     - Release 1.1 (``r12``, as ``r11``)
   * - Setup slack, worst of all modes (ns)
     - +0.229
     - +0.228
   * - Hold slack, worst of all modes and corners (ns)
     - +0.094
     - +0.094
   * - Core clock skew, slow / typical / fast (ns)
     - 0.409 / 0.343 / 0.296
     - 0.408 / 0.342 / 0.295
   * - Cells added, removed, moved, resized by the ECO
     -
     - 27, 21, 0, 0 (136 nets routed again)
   * - Lockup latches
     - 52
     - 44
   * - Hold cells
     - 2,382 (2.34%)
     - 2,385 (2.34%)
   * - Cell area (um2)
     - 1,681,891
     - 1,681,952
   * - Power over the peak window (mW)
     - 77.18
     - 77.40
   * - Static IR drop, worst rail (mV)
     - 4.469 (0.372%)
     - 4.473 (0.373%)
   * - Workload latency (cycles)
     - 46,372
     - 46,376

Not checked
-----------

The extra deck rules stay out, as both sign-off configurations say. The
antenna rule on the pads' inputs is not checked by the sign-off command for
want of antenna values in their LEF.
