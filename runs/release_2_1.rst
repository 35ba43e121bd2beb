Release 2.1 runs
================

Run r22, the release
--------------------

Run ``r22`` built commit cc5ba92 from a clean clone beside the project's
checkout, with an empty build folder and 8 threads, by ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8``, and then ``make handoff``. It built
release 2.0 from the project's own RTL and scripts, checked it against run
``r21``'s digests, signed it off in the background, built release 2.1 on a
copy of its final database and signed that off beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Release 2.0, flow to the filled GDS
     - 17:59:49
     - 20:01:31 (2 h 2 min)
   * - Release 2.0, sign-off command and project checks
     - 20:01:31
     - 20:40:14 (39 min)
   * - Release 2.1, digests, connection, routing, finish, fill and layer comparison
     - 20:01:32
     - 20:32:18 (31 min, of which routing 24 min)
   * - Release 2.1, patched RTL synthesized alone
     - 20:32:18
     - 20:38:17
   * - Release 2.1, sign-off command and project checks
     - 20:38:17
     - 21:19:10 (41 min)

``make signoff`` ended with exit 0 after 199 min. The rebuilt base passed
the digest check, so release 2.0's final netlist and DEF are ``r21``'s byte
for byte:

.. code-block:: text

   6_final.v: OK
   6_final.def: OK

The connection script printed the same plan as run ``v3``, the routing
script freed the same two held nets and printed the same table
(runs/eco_2_1.rst), and release 2.1's final netlist, DEF and layer table
are byte for byte those of ``v3``.

.. code-block:: text

   route_nets:   828.9 s  listed nets, round 1: detailed route, 2 DRC violations
   route_nets: freeing held nets net35851 net35871, which a DRC violation names beside a listed net; starting again with build/teq_chip_rev1/objects/route_nets/nets_1.txt
   route_nets:   567.1 s  PASS, build/teq_chip_rev1/results/5_route.odb written, 31 nets routed, 0 DRC violations, 0 antenna violations
   0 base layer fill shapes differ before replacement
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Release 2.0
~~~~~~~~~~~

.. code-block:: text

   PASS  slack        105 of 105 items passed, 1479 s
   PASS  lvs          27 of 27 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS teq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   UTILIZATION: PASS 52.5% (53 +- 2%)
   SCAN_BALANCE: PASS 1828 to 1829 flops, 0.05% (2% at most)
   HOLD_BUFFERS: PASS 3259 cells, 53218 um2, 3.30% of cell area (under 8%)
   CLOCK_SKEW clk slow: PASS skew 0.626 ns, 10769 registers, insertion 2.811 to 3.437 ns, median 3.112 ns (budget 0.700 ns)
   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10972 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown
   power_checks: PASS 218 of 218 properties hold on netlist .../teq_chip/results/1_2_yosys.v, 12 of 12 runs BENCH PASS
   power_checks: PASS 218 of 218 properties hold on netlist .../teq_chip/results/6_final.v, 12 of 12 runs BENCH PASS

Release 2.1
~~~~~~~~~~~

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 155 s
   PASS  bench        17 of 17 items passed, 367 s
   PASS  frozen       11 of 11 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS teq_chip_rev1: 31 passed; not applicable: rebuilt, levels, faults
   UTILIZATION: PASS 52.5% (53 +- 2%)
   SCAN_BALANCE: PASS 1828 to 1829 flops, 0.05% (2% at most)
   HOLD_BUFFERS: PASS 3259 cells, 53218 um2, 3.30% of cell area (under 8%)
   CLOCK_SKEW clk slow: PASS skew 0.626 ns, 10769 registers, insertion 2.811 to 3.437 ns, median 3.112 ns (budget 0.700 ns)
   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10972 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown
   power_checks: PASS 218 of 218 properties hold on netlist .../teq_chip_rev1/synth/results/1_2_yosys.v, 12 of 12 runs BENCH PASS
   power_checks: PASS 218 of 218 properties hold on netlist .../teq_chip_rev1/results/6_final.v, 12 of 12 runs BENCH PASS

The revision's figures: power 45.27 mW, setup +0.469 ns and hold +0.094 ns
in every mode, IR drop 0.36% (4.27 mV), 0 cells added, removed, moved or
resized, 31 nets rerouted, wire length 5,194,603 um against release 2.0's
5,192,534 um.

``make handoff`` then took 5 min and wrote both releases' views. Each
``MANIFEST.txt`` names commit cc5ba92, and release 2.1's folder holds
``mask_layers.txt``.

.. code-block:: text

   HANDOFF: PASS 22 views in /work/b22/build/teq_chip/handoff (every view built, none empty)
   HANDOFF: PASS 22 views in /work/b22/build/teq_chip_rev1/handoff (every view built, none empty)

CI passed at 34374e8, whose build and test files are those of cc5ba92, in
11 min 24 s while this run shared the machine.

After the release, 58bdd04 made the connection script read the fanout
limit from ``constraints/common.sdc`` instead of repeating it. Run on
``r21``'s final database, the script printed the same plan and wrote the
same list of 29 nets as ``v3`` and ``r22``. Routing, sign-off and CI were
not run again at that commit.
