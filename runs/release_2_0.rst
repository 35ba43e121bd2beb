Release 2.0 runs
================

Run r21, the release
--------------------

Run ``r21`` built commit ce6cd2b from a clean clone beside the project's
checkout, with an empty build folder and 8 threads, by ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8``. The flow took 3 h 4 min to the filled
GDS (09:25 to 12:29), and the sign-off command with the project's checks
beside it 61 min. ``make handoff`` then took 4 min 37 s.

Its final netlist and DEF are byte for byte those of run ``r20`` below. The
logs of every step from the clock tree to the second routed repair (18
logs) print the same lines as ``r20``'s apart from run times and the
clone's path.

.. code-block:: text

   PASS  slack        105 of 105 items passed, 1650 s
   PASS  clocks       52 of 52 items passed, 2216 s
   PASS  ir           2 of 2 items passed, 2241 s
   PASS  drc          3 of 3 items passed, 3076 s
   PASS  lvs          27 of 27 items passed, 3252 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=45.272 period_ns=8.68 setup_slack_ns=0.46922 hold_slack_ns=0.09373 ...
   SIGNOFF PASS teq_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   UTILIZATION: PASS 52.5% (53 +- 2%)
   SCAN_BALANCE: PASS 1828 to 1829 flops, 0.05% (2% at most)
   HOLD_BUFFERS: PASS 3259 cells, 53218 um2, 3.30% of cell area (under 8%)
   CLOCK_SKEW clk slow: PASS skew 0.626 ns, 10769 registers, insertion 2.811 to 3.437 ns, median 3.112 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: PASS skew 0.409 ns, 10769 registers, insertion 1.758 to 2.167 ns, median 1.946 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: PASS skew 0.287 ns, 10769 registers, insertion 1.173 to 1.459 ns, median 1.310 ns (budget 0.350 ns)
   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10972 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown
   power_checks: PASS 218 of 218 properties hold on netlist .../results/1_2_yosys.v, 12 of 12 runs BENCH PASS
   power_checks: PASS 218 of 218 properties hold on netlist .../results/6_final.v, 12 of 12 runs BENCH PASS
   HANDOFF: PASS 22 views in .../build/teq_chip/handoff (every view built, none empty)

Every figure of the table below is therefore also ``r21``'s. The hand-off
``MANIFEST.txt`` names commit ce6cd2b. CI passed at ce6cd2b in 19 min 27 s
while this run's build shared the machine.

Run r20
-------

Run ``r20`` built commit 97abc76 from a clean clone beside the project's
checkout, with an empty build folder and 8 threads, by ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8``. The flow took 3 h 14 min to the
filled GDS (04:34 to 07:48), and the sign-off command 54 min, with the
project's checks beside it.

The tree step printed every ``cts:`` line of ``b19``'s tree step unchanged,
and the three routed balancing passes printed every line of trial ``t1``
(runs/clock_2_0.rst). The routed repair gave 85 macro pins and 9 data nets
a buffer in its first pass and ended at +0.46 ns setup and +0.10 ns hold in
its own view.

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  slack        105 of 105 items passed, 1485 s
   PASS  clocks       52 of 52 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2812 s
   PASS  lvs          27 of 27 items passed, 3219 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.46922, recorded as 0.24636 (within 0.174)
   SIGNOFF FAIL teq_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record. The record held the figures of the
candidate ``b19``, whose core clock arrived 0.854 ns apart at the slow
corner. With the new routed balancing the spread is 0.626 ns, and the worst
setup path gained 0.223 ns, more than the record's tolerance of 2% of the
period. ``runs/signoff.csv`` was then written from ``r20``'s build with
``signoff run --only slack,power,placement,routing,exceptions,constrained
--record``, which renews those checks' figures. The bench and synthesis
figures were already equal. A further release run at a commit that holds
this record is needed to sign release 2.0 off.

Project checks
~~~~~~~~~~~~~~

.. code-block:: text

   UTILIZATION: PASS 52.5% (53 +- 2%)
   SCAN_BALANCE: PASS 1828 to 1829 flops, 0.05% (2% at most)
   HOLD_BUFFERS: PASS 3259 cells, 53218 um2, 3.30% of cell area (under 8%)
   CLOCK_SKEW clk slow: PASS skew 0.626 ns, 10769 registers, insertion 2.811 to 3.437 ns, median 3.112 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: PASS skew 0.409 ns, 10769 registers, insertion 1.758 to 2.167 ns, median 1.946 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: PASS skew 0.287 ns, 10769 registers, insertion 1.173 to 1.459 ns, median 1.310 ns (budget 0.350 ns)
   MACRO_ADVANCE slow: PASS 11 macros, advance 0.488 to 1.124 ns (figures only, fails unless all 11 macros are read)
   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   TM2_SPACING: PASS 0 violations, worst 5.000 um
   scan_shift: PASS 6 of 6 chains, 10972 flops
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr
   reset_x: PASS 0 of 16 control signals unknown
   power_checks: PASS 218 of 218 properties hold on netlist .../results/1_2_yosys.v, 12 of 12 runs BENCH PASS
   power_checks: PASS 218 of 218 properties hold on netlist .../results/6_final.v, 12 of 12 runs BENCH PASS

``clk_div4`` drives only the ``out_clk`` pad and has no register to judge.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b19`` (09ead97, candidate)
     - ``r20`` (97abc76)
   * - Power over the peak window, typical corner
     - 45.65 mW
     - 45.27 mW (clock 11.00, sequential 12.19, macro 12.42,
       combinational 6.06, pad 3.60)
   * - Setup slack, every mode and corner
     - +0.246 ns
     - +0.469 ns (func, slow)
   * - Hold slack, every mode and corner
     - +0.092 ns
     - +0.094 ns (shift, fast)
   * - Core clock skew, slow / typical / fast
     - 0.854 / 0.559 / 0.378 ns
     - 0.626 / 0.409 / 0.287 ns
   * - Hold cells
     - 3.81% (3,774)
     - 3.30% (3,259)
   * - Cell area
     - 1,640,444 um2
     - 1,631,675 um2
   * - Wire length
     - 5,222,190 um
     - 5,192,534 um
   * - Static IR drop, worst rail
     - 0.36% (4.34 mV)
     - 0.36% (4.27 mV, VSS)
   * - Worst clock-pin slew, typical
     - 102.4 ps
     - 103.4 ps
   * - Latency on RTL and both netlists
     - 46,376 cycles
     - 46,376 cycles

The hold cells fell with the skew, most likely because fewer paths now run
from an early branch to a late one.

``make handoff`` then wrote the views from the same build
(``HANDOFF: PASS 22 views``), and its ``MANIFEST.txt`` names commit
97abc76. They are not release 2.0's views until a release run passes. CI
passed at
97abc76 in 24 min 32 s while this run's build shared the machine.
