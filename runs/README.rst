Runs
====

RTL freeze: the RTL was frozen at commit e842952, the RTL of run ``b6``. It
changed twice since, each time on a routed timing report: at ee263a1 the BIST
mask pins were tied high (run ``b7``, back_end_4.rst), and at d7782c6 the
output bus moved to registers on the core clock one cycle after ``out_clk``
rises (output hold of run ``b9``, back_end_5.rst). It is frozen at d7782c6.

Each row is a run that decided something. Slack is setup slack in func at the
slow corner (1.08 V, 125 C) with 5% derates and 260 ps uncertainty, from the
flow's own timing with placement parasitics unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 7fa8550
     - synthesis, two butterflies
     - 
     - 
     - 
     - 
     - 
     - 1,166,000 (85,199 cells, ABC buffers removed)
     - cell_count.rst
   * - place-b2
     - 7fa8550
     - detailed placement, repair_design only
     - -7.96
     - 
     - -0.76 (ideal clocks)
     - 
     - 
     - 
     - place_b2.rst
   * - ci
     - b68489b
     - global placement, one butterfly
     - -61.44 (reset and select nets unbuffered)
     - -219,262
     - 
     - 
     - 
     - 2,429,201 design area incl. macros, 47%
     - place_b2.rst
   * - back-end-1
     - 1917aac and the hooks after it
     - clock tree, global route stopped
     - -1.88 (after the tree)
     - -271
     - +0.15 slow, -0.85 fast (both corners loaded)
     - 3,859 congested cells at iteration 25, not converging
     - 
     - 54.7% utilization after the tree
     - back_end_1.rst
   * - place-timing-v3
     - 2979c74
     - placement, trial repair_timing in a separate session
     - -0.61
     - -5.5
     - 
     - 
     - 
     - 
     - place_timing.rst
   * - ci-final
     - 6cfb933
     - global placement with scan stitched (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - README (checks all passed)
   * - b3
     - a9f7011 with the split macro columns
     - clock tree, global route
     - -1.06 (after the tree)
     - -35
     -
     - 0
     -
     -
     - back_end_2.rst
   * - b4
     - 55d36b3
     - detailed route, stopped by DPL-0036 in the antenna repair
     - -0.83 (global route estimate)
     - -33.4
     - +0.10 (flow's view)
     - 0
     - 26 antenna violations left
     -
     - back_end_3.rst
   * - b5
     - d3fd43a
     - clock tree (stopped for b6)
     - +0.13 (flow's view)
     - 0
     - +0.10 (flow's view)
     -
     -
     -
     - back_end_3.rst
   * - b6
     - RTL e842952, flow 0ece6a8
     - final GDS with seal ring
     - -1.04 (extracted, slow, func)
     - -41.2
     - -0.12 (extracted, fast, func, output pins)
     - 0
     - 0 router violations, 0 antenna violations
     - 1,546,874 cells (52.5%)
     - back_end_3.rst, signoff.rst
   * - b7
     - RTL e842952, flow bfb40d3
     - final GDS, repeat of ``b6``
     - -1.53 (sign-off)
     - -90.7
     - -0.13 (sign-off, output pins)
     - 0
     - 0 router violations
     - as ``b6``
     - back_end_4.rst
   * - b8
     - ee263a1
     - final GDS, BIST mask pins tied
     - -3.53 (sign-off, 2 endpoints)
     - -3.7
     - -0.19 (sign-off, output pins)
     - 0
     - 0 router violations
     - 
     - back_end_4.rst
   * - b9
     - 7639535, fill 6a93c03
     - final GDS with density fill
     - -0.16 (extracted, nominal RC, one scan hop)
     - -0.16
     - -0.39 (extracted, fast, func)
     - 0
     - 0 router violations, 0 antenna violations
     - 1,637,863 (52.4%)
     - back_end_4.rst, signoff.rst

   * - b10
     - 92db8d3 (RTL d7782c6)
     - final GDS with density fill, sign-off
     - -0.99 (sign-off, func, 20 endpoints); capture -1.02
     - -6.0
     - met in every mode (sign-off); output hold +7.87
     - 0
     - 0 router violations; drc and lvs pass
     - 1,686,400 (52.9%)
     - back_end_5.rst
   * - eco-b9
     - 7fcf76d (scripts), on copies of ``b9``
     - routed repair on a routed database, 4 threads
     - -0.26 (flow's extraction, the scan hop)
     -
     - +0.02 (fast, func; ``b9``: -0.33)
     -
     - 3,112 to 0 router violations; the ``b7`` attempt's 660,705 traced to OpenRCX in the router's session
     -
     - back_end_5.rst
   * - leaf-b10
     - trial script, on ``b10``'s tree database
     - leaf buffers moved to other tree nets, not adopted
     -
     -
     -
     -
     -
     - core clock spread 3.15 to 4.14 ns became 2.93 to 5.35 ns (placement parasitics)
     - back_end_5.rst
   * - b11
     - 2be8c71, routed repair 7fcf76d
     - final GDS with density fill, sign-off at 4af6fea
     - func met (sign-off); capture -0.93 (4 endpoints)
     - capture -2.48
     - -0.041 (sign-off, fast, 1 endpoint)
     - 0
     - 0 router violations after the repair
     - 1,688,300 (52.9%)
     - back_end_5.rst, signoff.rst
   * - taps-b11
     - 16b9485, 0e19088, on ``b11``'s placement
     - tree step and fast hold stage
     - capture at ``out_data[3]`` +2.49 (b11's tree: +0.33)
     -
     - fast hold stage: 2 endpoints in func, none in capture (b11: 14 and 8)
     -
     -
     - core clock spread about 0.95 ns, then 0.888 ns with tap buffers (placement parasitics)
     - back_end_6.rst
   * - eco-b11
     - 16b9485, on a copy of ``b11``'s routed database
     - routed repair pass with macro pin buffers
     - +0.08 (its own view)
     -
     - +0.10 (its own view)
     -
     - 0 router and 0 antenna violations; 94 macro pins buffered, slew and capacitance left only at the output pads
     -
     - back_end_6.rst
   * - b12
     - 16b9485, tree and routing 0e19088, routed repair b5fd639
     - final GDS with density fill, sign-off at ee3d724
     - +0.045 (sign-off, every mode)
     - 0
     - +0.078 (sign-off, fast)
     - 0
     - 0 router violations; drc and lvs pass
     - 1,681,300 (52.8%)
     - back_end_6.rst, signoff.rst
   * - balance-b12
     - b07ceae, on a copy of ``b12``'s routed database
     - routed clock balancing, one pass, and one routed repair pass
     - -0.10 after balancing, +0.02 after the repair (its own view)
     -
     - +0.08 (its own view)
     -
     - 0 router violations
     - core clock skew 1.108 to 0.474 ns (slow), 0.621 to 0.266 ns (fast)
     - back_end_7.rst
   * - b13
     - 14bbd07, fresh clone, clean build folder
     - final GDS with density fill, sign-off at 14bbd07
     - +0.045 (sign-off, every mode)
     - 0
     - +0.078 (sign-off, fast)
     - 0
     - 0 router violations; drc and lvs pass
     - 1,681,300 (52.8%); every figure equal to ``b12``'s
     - back_end_7.rst
   * - b14
     - b07ceae, fresh clone, clean build folder
     - final GDS with density fill, sign-off at 62cb50a
     - +0.264 (sign-off, every mode)
     - 0
     - +0.093 (sign-off, fast)
     - 0
     - 0 router violations; drc and lvs pass; core clock skew 0.410 ns (slow)
     - 1,682,070 (52.8%)
     - back_end_7.rst, signoff.rst
   * - r10
     - 59822ac, clean clone beside the project, empty build folder
     - release 1.0: final GDS with density fill, ``make signoff`` with
       ``--release``, ``make handoff``
     - +0.229 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 0
     - 0 router violations; drc and lvs pass; core clock skew 0.409 ns (slow)
     - 1,681,891 (52.8%)
     - release_1_0.rst
   * - eco-b14
     - 7bff0f9 with eco/rtl.patch, on a copy of ``b14``'s final database
     - release 1.1 ECO trial: edit, two routed repair passes, final GDS with
       density fill; sign-off without decks, bench, coverage and mutants
     - +0.257 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 0
     - 0 router violations; 27 cells added, 21 removed, none moved; core
       clock skew 0.409 ns (slow)
     - 1,682,128
     - eco_1_1.rst
   * - r11
     - 9c23612 (ECO script, patches, Makefile) on ``r10``'s final database
     - release 1.1 ECO: edit, two routed repair passes, final GDS with
       density fill; sign-off with ``--release``
     - +0.228 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 0
     - 0 router violations; 27 cells added, 21 removed, none moved or
       resized; core clock skew 0.408 ns (slow); drc and lvs pass
     - 1,681,952
     - eco_1_1.rst
   * - r12
     - e6b1707, clean clone beside the project, empty build folder
     - releases 1.0 and 1.1: ``make signoff`` with ``--release`` (release
       1.0's flow, sign-off and checks, the ECO, release 1.1's sign-off and
       checks), ``make handoff``
     - +0.229 (1.0) and +0.228 (1.1), sign-off, every mode
     - 0
     - +0.094 (sign-off, fast), both releases
     - 0
     - 0 router violations; drc and lvs pass at both releases; netlists and
       DEF the same as ``r10``'s and ``r11``'s
     - 1,681,891 (1.0), 1,681,952 (1.1)
     - release_1_1.rst
   * - cts-exp
     - 4dc40f5 on ``r12``'s release 1.0 placement
     - clock tree step only, two buffer choices; power estimated at the
       tree step
     -
     -
     -
     -
     -
     - clock tree 29.6 mW (``buf_16``) to 15.0 mW (``buf_8`` root,
       ``buf_4`` leaves), estimate
     - power_1_1.rst
   * - h_spare
     - 39a701e with the clock gates in progress
     - detailed placement, spare groups and revision ties
     -
     -
     -
     -
     -
     - 126 spare groups, 1,638 cells; largest distance 147.4 um
     - spares_2_0.rst
   * - b15
     - 4dc40f5, clean clone
     - release 1.1's function with the smaller tree buffers: routing and
       the routed clock balancing, stopped before the routed repair
     -
     -
     -
     -
     -
     - clock 15.2 mW, total 63.9 mW on the routed database (placement
       parasitics, estimate); core clock spread 0.63 ns after balancing
     - power_2_0.rst
   * - b16
     - fe4920b, clean clone
     - the gated RTL with spares: routing, first pass of the routed clock
       balancing; stopped in the second pass on a name collision of a feed
       buffer
     - +0.28 (tree step, capture)
     -
     - +0.10 (tree step)
     -
     - 0 antenna violations at global route
     - core clock spread 1.78 to 3.59 ns routed, 1.94 to 2.91 ns after the
       first balancing pass
     - power_2_0.rst
   * - b17
     - a2d8fa6 from a clean clone, 8bf9366's clock balancing from the
       second balancing pass on
     - release 2.0 candidate: flow to the filled GDS, ``make signoff``
       (no ``--release``) and the project's checks
     - +0.340 (sign-off, every mode)
     - 0
     - +0.083 (sign-off, fast)
     - 0
     - drc and lvs pass; electrical, clocks and record fail; core clock
       skew 1.034 ns (slow)
     - 1,623,100; power 45.16 mW
     - power_2_0.rst
   * - b18
     - e4d46e0 from a clean clone
     - release 2.0 candidate with the new tree-step balancing; stopped in
       the second routed repair pass (chain buffers named like their wires)
     - 
     - 
     - 
     - 0 (global route)
     - 
     - 
     - clock_2_0.rst
   * - b19
     - 09ead97 from a clean clone
     - release 2.0 candidate: flow to the filled GDS, ``make signoff
       SIGNOFF_ARGS=--record`` and the project's checks
     - +0.246 (sign-off, every mode)
     - 0
     - +0.092 (sign-off, fast)
     - 0 (global route)
     - drc and lvs pass; sign-off fails only on three pending rows with nothing left under them; core clock skew 0.854 ns (slow)
     - 1,640,444; power 45.65 mW
     - clock_2_0.rst
   * - t1
     - 1cbac82
     - trial: the routed clock balancing's three passes on ``b19``'s routed
       database from before its balancing, no routed repair
     -
     -
     -
     -
     - 0 after each pass's detailed route
     - core clock skew 0.602 ns (slow), 0.277 ns (fast)
     - clock_2_0.rst
   * - r20
     - 97abc76 from a clean clone
     - release 2.0 run: flow to the filled GDS, ``make signoff
       SIGNOFF_ARGS=--release``, the project's checks and ``make handoff``
     - +0.469 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 0 (global route)
     - drc and lvs pass; every check passes but the record (setup slack
       0.223 ns better than recorded); core clock skew 0.626 ns (slow)
     - 1,631,675; power 45.27 mW
     - release_2_0.rst
   * - r21
     - ce6cd2b from a clean clone
     - release 2.0 run: ``make signoff SIGNOFF_ARGS=--release``, the
       project's checks and ``make handoff``; SIGNOFF PASS
     - +0.469 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 0 (global route)
     - drc and lvs pass; every check passes; final netlist and DEF equal
       to ``r20``'s
     - 1,631,675; power 45.27 mW
     - release_2_0.rst
   * - v1
     - 20cca33, on ``r21``'s files
     - release 2.1 revision on a copy of ``r21``'s final database, sign-off
       with ``--record``
     - +0.469 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 
     - drc and lvs pass; fanout 10 on a clear buffer, cells_removed 1;
       failed electrical and goals
     - 1,631,675; power 45.27 mW
     - eco_2_1.rst
   * - v3
     - cc5ba92, on ``r21``'s files
     - release 2.1 revision with the two fixes of ``v1``, 31 nets routed,
       ``make signoff-rev``; SIGNOFF PASS teq_chip_rev1, 31 passed
     - +0.469 (sign-off, every mode)
     - 0
     - +0.094 (sign-off, fast)
     - 
     - drc and lvs pass; every check passes; frozen 0 cells changed, 31
       nets rerouted
     - 1,631,675; power 45.27 mW
     - eco_2_1.rst
   * - r22
     - cc5ba92 from a clean clone
     - release 2.1 run: release 2.0 and release 2.1 by ``make signoff
       SIGNOFF_ARGS=--release``, the project's checks and ``make handoff``;
       SIGNOFF PASS teq_chip and teq_chip_rev1
     - +0.469 (sign-off, every mode, both releases)
     - 0
     - +0.094 (sign-off, fast)
     - 
     - drc and lvs pass; every check passes; release 2.0 equal to ``r21``'s
       digests, release 2.1 equal to ``v3``
     - 1,631,675; power 45.27 mW (both)
     - release_2_1.rst
   * - d1
     - b631123 from a clean clone
     - release 2.2 flow with IDCODE version 2, stopped after global
       placement, because the locked bench checks IDCODE version 0
     -
     -
     -
     -
     -
     -
     - release_2_2.rst
   * - d2
     - 1670a13 from a clean clone
     - release 2.2 flow, stopped in detailed routing when the locked bench's
       ``workload`` run failed on the RTL (block 3 one output clock late)
     - +0.125 (global route, after repair with a 0.2 ns margin)
     -
     - -0.103 (global route, after repair)
     - 0
     -
     -
     - release_2_2.rst
   * - r23
     - 97a18a9 from a clean clone, signed off at 30bd59d
     - release 2.2 flow to the filled GDS and ``make signoff
       SIGNOFF_ARGS=--record``; SIGNOFF FAIL on one clock-pin slew, bench,
       coverage, mutants and gatesim open
     - +0.184 (sign-off, every mode)
     - 0
     - +0.096 (sign-off, fast)
     - 0
     - drc and lvs pass; every project check passes
     - 1,635,900; power 45.48 mW
     - release_2_2.rst
   * - e1
     - r23's routed database, stage at f673c95, signed off at 6e8c46b
     - clock-pin slew stage on a copy of ``r23``'s routed database (one
       buffer), then ``make signoff``; only the stale clocks pending row
       failed
     - +0.184 (sign-off, every mode)
     - 0
     - +0.097 (sign-off, fast)
     - 0
     - drc and lvs pass; clock-pin slew 131.74 ps; every project check passes
     - 1,635,885; power 45.49 mW
     - release_2_2.rst
   * - r24
     - de48ad2 from a clean clone to the routed repair, c59052d from the
       slew stage on
     - release 2.2 flow to the filled GDS with the clock-pin slew stage and
       ``make signoff SIGNOFF_ARGS=--record``; SIGNOFF OPEN, 25 passed,
       bench, coverage, mutants and gatesim open on the locked vectors
     - +0.184 (sign-off, every mode)
     - 0
     - +0.097 (sign-off, fast)
     - 0
     - drc and lvs pass; clock-pin slew 131.74 ps; every project check passes
     - 1,635,885; power 45.49 mW
     - release_2_2.rst
   * - r25
     - 40fd170 from a clean clone to the clock-pin slew stage, c600439
       (locked drift and noisy vectors renewed) from the finish on
     - release 2.2 flow with the training set-back by the loop's advance,
       ``make signoff SIGNOFF_ARGS=--record``; SIGNOFF PASS, 29 passed;
       the project's core clock skew check fails (1.035 / 0.686 / 0.489 ns
       against 0.70 / 0.49 / 0.35)
     - +0.031 (sign-off, func)
     - 0
     - +0.076 (sign-off, fast)
     - 0
     - drc and lvs pass; clock-pin slew 106.47 ps
     - 1,645,341; power 45.54 mW
     - release_2_2.rst
   * - e2
     - c600439, on r25's routed database
     - trial: the u_spec1 request gate's feed moved to an earlier tree net;
       core clock skew 0.674 / 0.439 / 0.295 ns on the flow's extraction,
       but a setup probe lost 0.07 ns on the sign-off's worst path; undone
     - 
     - 
     - 
     - 0
     - incremental route 0 violations
     - 
     - release_2_2.rst
   * - r26
     - 4baae35, on r25's build in the same clone
     - gate-feed stage and one more routed repair pass, finish, fill and
       ``make signoff SIGNOFF_ARGS=--record``; SIGNOFF PASS, 29 passed,
       every project check passes (core clock skew 0.661 / 0.439 / 0.314 ns)
     - +0.395 (sign-off, every mode)
     - 0
     - +0.084 (sign-off, fast)
     - 0
     - drc and lvs pass; clock-pin slew 106.47 ps
     - 1,645,405; power 45.53 mW
     - release_2_2.rst

``signoff.csv`` holds, for ``teq_chip``, the figures that release 2.2's run
``r26`` wrote with ``--record`` (setup slack +0.395 ns, hold +0.084 ns),
which replaced ``r25``'s (setup +0.031 ns, hold +0.076 ns). ``r25``'s
replaced ``r24``'s (setup +0.184 ns, hold +0.097 ns, cell area and power
within 0.6%). ``r24``'s had replaced ``r23``'s (cell area, hold
slack and power moved by less than 0.3%). Before ``r23``, it held those of release 2.0's
run ``r20`` (commit 97abc76). The file was written on that run's build
with ``signoff run --only slack,power,placement,routing,exceptions,constrained
--record``, after the release run had found its setup slack 0.223 ns better
than the candidate ``b19``'s record. It renewed 13 figures. The bench and
synthesis figures, which it did not renew, are the same in ``b19`` and
``r20`` (release_2_0.rst). The release run ``r21`` at ce6cd2b passed the
record with every figure equal. The rows of ``teq_chip_rev1`` were written
by the revision's run ``v1`` at 20cca33 with ``--record``, before the two
fixes of ``v3`` (eco_2_1.rst). ``v3`` and the release run ``r22`` passed
them.

Pictures: ``placed.png`` and ``routed.png`` are drawn by
``scripts/layout_png.py`` from the database (``routed.png`` from release
1.1's final database of run ``r12``). ``routed_wires.png`` is the flow's
final routing picture of release 1.1 in run ``r12``
(``reports/final_routing.webp.png`` of the ECO's build)
reduced with ``convert -resize 600x -colors 64``.
``routed_2_0.png`` is drawn by ``scripts/layout_png.py`` from the final
database of release 2.0, run ``r20`` (commit 97abc76).
``routed_2_2.png`` is drawn by ``scripts/layout_png.py`` from the final
database of release 2.2, run ``r26``.
``revision_2_1.png`` is drawn by ``eco/revision_png.py`` from release
2.1's routed database of run ``v3`` (commit cc5ba92): the wires of the 31
routed nets by layer (Metal1 grey, Metal2 red, Metal3 green, Metal4 blue)
over the cells around them, the connected spare cells in orange and the
counters' bit-0 flops in blue.
