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

Run r25
-------

Run ``r25`` built 40fd170, whose front end starts a training block's
second run from ``2 theta_h(128) - theta_h(256)`` of the pull-in run, from
a clean clone with an empty build folder on 8 threads to the end of the
clock-pin slew stage (``make route``, 20:55 to 23:35). Global routing had no
overflow and a wire length estimate of 6,963,242 um, and detailed routing
ended with 0 violations. The build was then signed off from a new clone at
c600439, which adds the drift and noisy vectors locked again with the
current decisions and changes no file under ``rtl/``, ``flow/``,
``constraints/`` or ``scripts/`` and not the ``Makefile`` (``git diff``
against 40fd170 is empty there). The tracked files of that clone were dated
before the build, so that ``make`` took every stage as built (it printed
"Nothing to be done" for synthesis to routing), and ``make signoff
SIGNOFF_ARGS=--record`` ran the finish, the fill, the sign-off command and
the project's checks (03:26 to 04:37).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 707 s
   PASS  coverage     277 of 277 items passed, 1059 s
   PASS  gatesim      24 of 24 items passed, 1494 s
   PASS  slack        105 of 105 items passed, 1927 s
   PASS  clocks       52 of 52 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  lvs          27 of 27 items passed, 3410 s
   SIGNOFF PASS teq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command passes, with ``signoff/pending`` empty. One project
check fails, so the target ended with an error and release 2.2 is not
signed off:

.. code-block:: text

   CLOCK_SKEW clk slow: FAIL skew 1.035 ns, 10849 registers, insertion 2.837 to 3.872 ns, median 3.122 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: FAIL skew 0.686 ns, 10849 registers, insertion 1.800 to 2.486 ns, median 1.953 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: FAIL skew 0.489 ns, 10849 registers, insertion 1.213 to 1.702 ns, median 1.318 ns (budget 0.350 ns)
   PHYSICAL CHECK FAIL: 3 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)

Every other project check passed: the rest of ``check_final.py``
(utilization 52.5%, aspect 1.279, six chains of 1,842 flops with 38 lockup
latches, hold buffers 3.49%, ``adc_clk`` and ``tck`` skew within budget),
``check_tm2.py`` (0 violations), ``scan_sim.py`` (6 of 6 chains),
``mbist_sim.py``, ``reset_xsim.py`` (0 of 16 unknown), the extra bench
(10 of 10 runs) and ``power_checks.py`` (218 of 218 properties and 12 of 12
runs on both netlists).

The late registers are the 120 request registers behind the ``u_spec1``
request gate (``u_core.u_spec1.u_cg_request``), at 3.315 to 3.872 ns at the
slow corner, where every other register of the core clock arrives at 2.837
to 3.449 ns. The third routed balancing pass read the tree at 2.838 to
3.628 ns and left two of that gate's subtrees in place: "the nearest tap
misses by 0.465 ns" and "by 0.105 ns". The passes hang a subtree only on a
tree net of its own gate's domain, and the gate's own output arrives at
2.65 ns, so no tap inside the domain is early enough; the ungated tree nets
within 800 um of the gate, other than the feeds of other gates, arrive at
2.2 ns or later. The gate's feed has one
chain buffer (``u_core_u_spec1_u_cg_request_u_icg_clock_delay_1``). Behind
the gate, five registers have a clock-pin buffer of the tree step, and the
clock-pin slew stage put buffers beside ``din_q[37]``, ``din_q[38]`` and
``din_q[28]``. Its buffer beside ``din_q[28]`` took the clock-pin buffer of
``din_q[27]`` as one of its loads, so ``din_q[27]`` has two buffers in
series and is the latest register of the tree. Run ``r24``'s layout, with
the RTL before the set-back changed, read 0.567 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r24``
     - ``r25``
   * - Setup, worst of all modes
     - +0.184 ns
     - +0.031 ns (func, slow, ``u_bcjr.state_q[1]`` to ``work1_req[61]``)
   * - Hold, worst
     - +0.097 ns (func, fast)
     - +0.076 ns (func, fast, ``u_spec1.din_q[30]`` to ``din_q[28]``)
   * - Clock-pin slew, typical, worst pin
     - 131.74 ps
     - 106.47 ps (``u_mbist.mismatch_q[4]``)
   * - Core clock skew, slow / typical / fast
     - 0.567 / 0.366 / 0.261 ns
     - 1.035 / 0.686 / 0.489 ns (budget 0.70 / 0.49 / 0.35)
   * - Power over the peak window
     - 45.49 mW
     - 45.54 mW
   * - IR drop, VDD / VSS
     - 0.29% / 0.25%
     - 0.36% (4.28 mV) / 0.33% (4.0 mV)
   * - Cell area
     - 1,635,885 um2
     - 1,645,341 um2
   * - Die area
     - 9,633,800 um2
     - 9,640,644 um2
   * - Logic cells, synthesis cells
     - 78,593, 162,965
     - 79,112, 164,078
   * - Scan chains
     - 1,829 to 1,830 flops, 42 lockup latches
     - 1,842 flops each, 38 lockup latches
   * - Hold buffers
     - 3.22%
     - 3.49% (3,476 cells)
   * - Coverage, mutants
     - not measured (pending rows)
     - 277 of 277 items; 28 of 30 and 17 of 20 in control caught

Coverage by the bench of record alone is 99.2% of lines and 98.6% of
branches. The survivors of the mutant draw are the age sum in ``seq_top``
(bit 15), the -128 LLR of ``map_soft``, a BIST write enable of ``mem_sp`` in
``u_spec0``, a request bit of ``samp_top`` and the first stage of the ADC's
``adc_up`` synchronizer, all survivors of earlier draws. ``make handoff`` ran on this build after the trial below had been undone.

Trial e2: the u_spec1 request gate fed from an earlier net
-----------------------------------------------------------

``flow/gate_feed.tcl`` ran on a copy of ``r25``'s routed database after
the slew stage (the database file was saved first). It removed the gate
feed's chain buffer and moved its tap buffer to
``clknet_1_1_1_core_clk_regs`` (1.473 ns, 1,041 um from the gate), for a
planned shift of -0.395 ns. The incremental route ended with 0 violations.
On the flow's extraction of the result at three corners, the project's
clock report read the core clock at 2.862 to 3.536 ns (skew 0.674 ns),
1.800 to 2.239 ns (0.439 ns) and 1.197 to 1.492 ns (0.295 ns), within the
budgets; the gate's registers moved by -0.333 to -0.351 ns, and 1,742
registers, most of them behind the ``u_samp``, ``u_samp_a0`` to
``u_samp_b1``, ``u_spec0``, ``u_work1`` and ``u_cg_fe`` gates, arrived 0.030
to 0.050 ns later. A setup probe of the func mode at the slow corner
(OpenSTA with the func SDC and the flow's extraction, whose method reads
this path 0.17 ns lower than the sign-off does) read the ``u_bcjr.state_q[1]`` to
``work1_req[61]`` path at -0.14 ns before the trial and -0.21 ns after it,
a loss of 0.07 ns on the path whose sign-off slack is +0.031 ns. The trial
was therefore not signed off: the saved database was put back (its digest
equal to the saved copy's), and the sign-off figures above are those of
``r25`` without it. The data path's loss was not traced to its cause; the
new 1 mm feed wire and the rerouted tree net are the changed wires.

Run r26
-------

Run ``r26`` is ``r25``'s build with the gate-feed stage of 4baae35
(doc/floorplan.rst, Gate feeds after the routed repair). The sign-off clone
of ``r25`` was moved to 4baae35 by a fast-forward pull, after
``runs/signoff.csv`` had been checked out again, and its routed database was
``r25``'s after the slew stage (the same bytes as the copy saved before trial
``e2``). ``make signoff SIGNOFF_ARGS=--record`` then took synthesis to the
slew stage as built and ran the new stage, the finish, the fill, the
sign-off command and the project's checks (06:41 to 08:19). The stage moved
the same feed as trial ``e2``, with the same figures, and its incremental
route ended with 0 violations. The repair pass after it read the flow's
setup at -0.04 ns (TNS -0.29 ns) before repair and +0.39 ns after it, with
5 cells added, resized or moved and 10 nets routed again, and hold at
+0.08 and +0.10 ns.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 286 s
   PASS  coverage     277 of 277 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  lvs          27 of 27 items passed, 2256 s
   SIGNOFF PASS teq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK_SKEW clk slow: PASS skew 0.661 ns, 10849 registers, insertion 2.837 to 3.499 ns, median 3.118 ns (budget 0.700 ns)
   CLOCK_SKEW clk typ: PASS skew 0.439 ns, 10849 registers, insertion 1.800 to 2.240 ns, median 1.953 ns (budget 0.490 ns)
   CLOCK_SKEW clk fast: PASS skew 0.314 ns, 10849 registers, insertion 1.213 to 1.527 ns, median 1.318 ns (budget 0.350 ns)

``make signoff`` ended with exit status 0: every project check passed,
``check_final.py`` (utilization 52.5%, aspect 1.279, six chains of 1,842
flops with 38 lockup latches, hold buffers 3.50%, every skew within budget),
``check_tm2.py`` (0 violations), ``scan_sim.py`` (6 of 6 chains),
``mbist_sim.py``, ``reset_xsim.py`` (0 of 16 unknown), the extra bench
(10 of 10 runs) and ``power_checks.py`` (218 of 218 properties and 12 of 12
runs on both netlists).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r25``
     - ``r26``
   * - Core clock skew, slow / typical / fast
     - 1.035 / 0.686 / 0.489 ns
     - 0.661 / 0.439 / 0.314 ns
   * - Setup, worst of all modes
     - +0.031 ns
     - +0.395 ns (func, slow, ``u_mbist.data_q`` to a BIST data pin of
       ``u_samp_a0``)
   * - Hold, worst
     - +0.076 ns (func, fast)
     - +0.084 ns (func, fast, ``u_mmse.estimate_high[51]`` to
       ``u_map.soft_high_real[2]``)
   * - Clock-pin slew, typical, worst pin
     - 106.47 ps
     - 106.47 ps
   * - Power over the peak window
     - 45.54 mW
     - 45.53 mW
   * - IR drop, VDD / VSS
     - 0.36% / 0.33%
     - 0.36% (4.30 mV) / 0.33% (4.01 mV)
   * - Cell area
     - 1,645,341 um2
     - 1,645,405 um2
   * - Hold buffers
     - 3.49% (3,476 cells)
     - 3.50% (3,480 cells)

Bench, gate-level bench, coverage (99.2% of lines and 98.6% of branches by
the bench of record alone) and the mutant draw (28 of 30 and 17 of 20 in
control, the same five survivors) are as in ``r25``. ``runs/signoff.csv``
now holds ``r26``'s record. ``make handoff`` ran on this build after the
sign-off (08:19 to 08:23) and printed ``HANDOFF: PASS 22 views``.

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
