Release 2.2 runs
================

Release 2.2 is a new layout of every layer. Its RTL is release 2.1's
function (the counters that keep an event in the clearing cycle) with three
repairs: a training block runs the front end twice, a pull-in run and the
run whose outputs become the channel estimates; a block trains by
TRAIN_PERIOD as it stands in the cycle of its take; and a BIST start in the
core cycle of a take is ignored. The outline, pads, macro places, grid,
spare groups and revision ties are release 2.0's scripts, unchanged.

Runs d1 and d2, stopped
-----------------------

Run ``d1`` (594fea4 to b631123) started the flow with IDCODE version 2 on
the version ties. It was stopped after global placement, because the locked
bench checks the whole IDCODE (0x07E51001), so version 2 fails its ``tap``
run. The ties stay at version 0 and the flow scripts that place them are
release 2.0's (1670a13).

Run ``d2`` (1670a13) reached detailed routing, with no global routing
overflow and a routed wire length estimate of 6,930,403 um. It was stopped
when the locked bench on the RTL failed ``workload``:

.. code-block:: text

   fail run/test=workload: BENCH FAIL: output block 3: first nibble launched 46132 core cycles after the last sample, expected 46128

In that RTL the training block's second run handed its end state to the next
block. That state differs from a single training run's end state, since the
second run starts from the rewound phase, and every data block after it
starts from it. The path from that difference to the output clock of the
fourth data block was not traced. At 97a18a9 the pull-in run's end state,
which is the single run's, starts the next block, and the second run gives
only the outputs. The locked ``workload`` run then passes with its recorded
latencies (46,376 cycles), on the same bench build and command.

The locked ``drift`` and ``noisy`` runs fail on both forms, since their
vectors hold release 1.1's decisions and the repaired training decodes the
same streams differently:

.. list-table::
   :header-rows: 1

   * - Stream
     - Release 1.1 chain (locked ``out.mem``)
     - Release 2.2 chain (``drift_2_2``, ``noisy_2_2``)
   * - ``drift``
     - 8 wrong bits (0, 7, 0, 1, 0 per block)
     - 15 (0, 0, 0, 0, 15), all in the block that the bounded wait ends
   * - ``noisy``
     - 25 (20, 5)
     - 1 (0, 1)

Both stay in the bench of record as listed misses (``signoff/pending``),
and the extra bench checks the current chain's decisions on the same
streams.

Run r23
-------

Run ``r23`` built commit 97a18a9 from a clean clone with an empty build
folder on 8 threads by ``make final`` (05:26 to 08:28, 3 h 2 min), and then
``make signoff SIGNOFF_ARGS=--record`` at 30bd59d, whose changes since
97a18a9 touch no input of the layout (08:28 to 09:37, 68 min). Global
routing had no overflow, detailed routing ended with 0 violations, and the
routed ECO stages ran as in release 2.0.

.. code-block:: text

   OPEN  bench        15 of 17 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 24 items passed
   FAIL  clocks       47 of 52 items passed
           fail slew/func/typ_1p20V_25C: 154.91 ps (at most 150), u_core.u_spec1.din_q[31]$_DFF_P_/CLK; 1 of 11093 pins over
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL teq_chip (not signed off): 24 passed; failed: clocks; open: bench, coverage, mutants, gatesim

The clock-pin slew miss is the same in all five modes. Its leaf buffer
``clkbuf_5_17_0_u_core.u_spec1.request_clk`` (``sg13g2_buf_8``, five pins
on its net) stands at (2545.0, 2033.6) um and the flop at (2533.4,
2181.1) um, about 150 um apart. No routed ECO for it was run on this
build (runs ``e1`` and ``r24`` below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``r21``)
     - Release 2.2 (``r23``)
   * - Setup, worst of all modes
     - +0.469 ns
     - +0.184 ns (func, FFT butterfly)
   * - Hold, worst
     - +0.094 ns
     - +0.096 ns (func, fast)
   * - Power over the peak window
     - 45.27 mW
     - 45.48 mW
   * - IR drop, worst rail
     - 0.36%
     - 0.29% (3.44 mV, VDD)
   * - Core clock skew, slow / typical / fast
     - 0.626 / 0.409 / 0.287 ns
     - 0.566 / 0.367 / 0.261 ns
   * - Utilization, hold cells
     - 52.5%, 3.30%
     - 52.4%, 3.22%
   * - Chains, lockup latches
     - 1,828 to 1,829, 40
     - 1,829 to 1,830, 42
   * - Spare groups
     - 126
     - 122

Every project check passed: ``scripts/check_final.py`` (0 failed),
``check_tm2.py`` (0 violations), ``scan_sim.py`` (6 of 6 chains),
``mbist_sim.py`` (pass and both faulted macros), ``reset_xsim.py`` (0 of
16 unknown), the extra bench (8 of 8 runs) and ``power_checks.py`` (218 of
218 properties on both netlists, the two locked runs listed). ``make
handoff`` was not run on this build.

Run e1, the clock-pin slew stage on r23's database
---------------------------------------------------

The leaf buffer above drives two ``addr_q`` registers south of ``u_spec1``
and two ``din_q`` registers north of it. Their centre, at (2547.6, 2100.6)
um, lies inside the macro and 85 um from ``din_q[31]``, so the tree step's
100 um rule gave that register no buffer of its own, and legalization then
put the leaf buffer at the macro's south edge. ``flow/clock_slew.tcl``
(a new stage after the routed repair, doc/floorplan.rst, Clock-pin slew)
buffers every clock pin over 135 ps at the typical corner that lies more
than 40 um from its driver.

Run ``e1`` applied the stage at f673c95 to a copy of ``r23``'s routed
database on 4 threads, and then ran ``make signoff`` at 6e8c46b without
``--record`` on that build. The stage found one pin:

.. code-block:: text

   clock slew: before, u_core.u_spec1.din_q[31]$_DFF_P_/CLK 154.9 ps on clknet_5_17_0_u_core.u_spec1.request_clk
   clock slew: 1 loads of clknet_5_17_0_u_core.u_spec1.request_clk near u_core.u_spec1.din_q[31]$_DFF_P_/CLK given a buffer
   clock slew: 1 cells added or moved, 2 nets routed again
   clock slew: after, 0 clock pins over 135.0 ps at the typical corner

The incremental route ended with 0 violations. The sign-off command then
read:

.. code-block:: text

   pass slew/func/typ_1p20V_25C: 131.74 ps (at most 150), u_core.u_spec0.rdata[24]$_DFF_P_/CLK; 0 of 11093 pins over
   fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row teq_chip:clocks:slew/*/typ_1p20V_25C: remove the row
   SIGNOFF FAIL teq_chip (not signed off): 25 passed; failed: clocks; open: bench, coverage, mutants, gatesim

The only failing item was the pending row itself, which was then removed.
Setup (+0.184 ns), hold (+0.097 ns at the fast corner), power (45.49 mW)
and IR drop (0.29%) were those of ``r23``, and every project check passed.
The worst clock pins left are three ``u_spec0`` read registers at 131.7 ps,
which stand beside their leaf buffer, so the stage does not touch them.

Run r24
-------

Run ``r24`` built de48ad2 from a clean clone with an empty build folder on
8 threads to the end of the routed repair (``make route``, 14:43 to
17:18), whose inputs are those of ``r23``. Its ``5_route.odb`` after the
repair has the same MD5 digest as ``r23``'s, so the flow repeats exactly at
this thread count. The checkout was then moved to c59052d, which adds the
clock-pin slew stage and touches no earlier stage, and ``make signoff
SIGNOFF_ARGS=--record`` ran the stage, the finish, the fill, the sign-off
command and the project's checks (17:55 to 19:11). The stage buffered
``din_q[31]`` alone, as in ``e1``, and its incremental route ended with 0
violations.

.. code-block:: text

   PASS  clocks       52 of 52 items passed
   OPEN  bench        15 of 17 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 24 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN teq_chip (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every check that can be measured passes. The four open checks are the
locked ``drift`` and ``noisy`` runs on the RTL and both netlists and the
coverage and mutant checks that need them, all on rows of
``signoff/pending``. Every project check passed: ``check_final.py`` (0
failed, the ``clk_div4`` skew not judged since no register is on that
tree), ``check_tm2.py``, ``scan_sim.py`` (6 of 6 chains), ``mbist_sim.py``,
``reset_xsim.py`` (0 of 16 unknown), the extra bench (9 of 9 runs) and
``power_checks.py`` (218 of 218 properties on both netlists, the two
locked runs listed).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r23``
     - ``r24``
   * - Clock-pin slew, typical, worst pin
     - 154.91 ps (``u_spec1.din_q[31]``)
     - 131.74 ps (``u_spec0.rdata[24]``)
   * - Setup, worst of all modes
     - +0.184 ns
     - +0.184 ns
   * - Hold, worst
     - +0.096 ns
     - +0.097 ns (func, fast)
   * - Power over the peak window
     - 45.48 mW
     - 45.49 mW
   * - IR drop, VDD / VSS
     - 0.29% / 0.25%
     - 0.29% (3.44 mV) / 0.25% (3.05 mV)
   * - Core clock skew, slow / typical / fast
     - 0.566 / 0.367 / 0.261 ns
     - 0.567 / 0.366 / 0.261 ns
   * - Cell area
     - 1,635,861 um2
     - 1,635,885 um2

``runs/signoff.csv`` now holds ``r24``'s record. ``make handoff`` ran on
this build once the sign-off command had ended (19:14 to 19:18) and
printed ``HANDOFF: PASS 22 views``: the filled GDS (237 MB), LEF, Liberty
and SPEF at three corners, the netlist, the SDC of every mode and the scan
chains.

Coverage and mutants on a copy
------------------------------

A copy of the project whose design description leaves ``+test=drift`` and
``+test=noisy`` out of the bench of record ran ``signoff run --only
design,bench,coverage,mutants`` (no sign-off; its pending rows no longer
matched and failed as such). Coverage: 95.8% of lines and 96.3% of
branches by the bench of record alone. Mutants: 27 of 30 caught, 17 of 20
in control. The survivors are the age sum in ``seq_top``, a zero tap of
``fe_fetch`` (``tag_zero_q[5]``), the -128 LLR of ``map_soft``, a BIST
write enable of ``mem_sp``, a request bit of ``samp_top`` and the first
stage of the ADC's ``adc_up`` synchronizer; all but ``fe_fetch`` were
survivors of earlier draws.

The extra bench run ``zero_taps`` (tb/README.rst) answers the ``fe_fetch``
survivor: its data block's window reaches 16 samples above the last valid
offset, which must read as zero. The sign-off command's own compiled
mutant bench with mutant 21 of that draw fails it (49 of 63 nibbles
differ), and the same bench without the mutant passes. The copy was then
run again with the bench files of e4450f6 (``signoff run --only
design,bench,coverage,mutants``, no sign-off): the same 30 and 20 mutants
were drawn, mutant 21 was caught by ``zero_taps``, and 28 of 30 and 17 of
20 in control were caught. Coverage stayed at 95.8% of lines and 96.3% of
branches.
With the same mutant, ``drift_2_2`` fails on the project's own RTL
simulation (5 of 63 nibbles) but passes in the sign-off command's mutant
simulation. Both read the same zero taps, and the first difference is one
front-end output word. The cause was not traced.
