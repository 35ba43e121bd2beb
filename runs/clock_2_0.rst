Release 2.0 clock tree: tree-step trials
========================================

Run ``b17`` (the release 2.0 candidate) failed on its core clock tree: skew
1.034 / 0.635 / 0.425 ns at the slow / typical / fast corner against budgets
of 0.70 / 0.49 / 0.35 ns, 31 register clock pins over 150 ps of slew at the
typical corner, and two tree roots with 16 loads against the kit's fanout
limit of 8 (runs/power_2_0.rst). The causes were read from ``b17``'s
databases:

- The tree step's gate balancing hung each of the 50 clock gates straight on
  the ungated tree net whose arrival suited it. The 44 bank gates of release
  2.0 sit behind one or two levels of their own, so they needed taps on the
  last levels of the ungated tree, whose nets already drive eight loads. The
  passes oscillated (the log of ``b17``'s tree step shows gate medians
  swinging between 1.7 and 3.0 ns against a reference of 2.68 ns), and after
  routing the ``u_spec0`` read bank still arrived from 2.108 ns against a
  median of 2.728 ns.
- The slow clock pins are the register banks of ``u_spec0`` and ``u_spec1``
  in the channels north of those macros. The tree builder puts a buffer on
  its branch point and legalises it out of the macro's blockage, so their leaf
  buffers stood at y = 2,033 um, south of the macros, 160 to 196 um from their
  registers at y = 2,182 to 2,209 um. The channel was 65% full after the tree
  step, so there was room beside the registers.
- The two roots with 16 loads are the builder's own: ``clkbuf_0_core_tck``
  and the root of ``u_work0``'s read branch drive 16 buffers placed within
  130 um of each other.
- The two data pins over slew at the slow corner are the D pins of
  ``u_spec1.din_q[41]`` and ``din_q[42]``, each driven by an
  ``sg13g2_o21ai_1`` on the other side of the macro, 422 um away. The routed
  ECO's ``repair_design`` left them; its report counted 11 violations
  (the nine output pads and these two) before and after.

Trials
------

Each trial runs the tree step alone (``do-4_1_cts``, 4 threads) on ``b17``'s
placement (``3_place.odb`` of a2d8fa6) with a snapshot of the working
scripts, then ``scripts/clock_report.tcl`` at each corner on the result.
Parasitics are placement estimates, which take the same wire RC at every
corner, so the typical and fast figures overstate the wire's share and are
estimates. The skew is that of the 10,769 register clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion, slow (ns)
     - Skew slow / typ / fast (ns)
   * - c1
     - Root split, leaf buffers moved to their registers, register clock
       pins over 100 um from their driver get a buffer, gates fed through a
       tap buffer, a chain of ``sg13g2_buf_2`` and a feed buffer; each gate
       measured just before its own change
     - 2.571 to 3.928
     - 1.358 / 0.915 / 0.679
   * - c3
     - Taps only on nets with registers below them (the builder's tree for
       the gates empties once they move), chains kept and grown or shrunk at
       their end, three more passes on legal places
     - 2.726 to 3.757
     - 1.031 / 0.761 / 0.655
   * - c4
     - As c3 with the timer's delays invalidated after each pass: the same
       figures to the picosecond, so the timer was not stale
     - 2.726 to 3.757
     - 1.031 / 0.761 / 0.655
   * - c6
     - Every branch measured before any is changed. Within a pass, the
       feeds changed first had no parasitics until the next estimate, and
       misled the measurement of later gates by up to 0.64 ns. The branches
       then met the reference within 0.06 ns, except ``u_cg_fe`` (2,775
       registers, fifteen levels), 0.40 ns late from the earliest tap
     - 2.743 to 3.641
     - 0.898 / 0.715 / 0.610
   * - c7
     - A chain at the input of the register tree's root buffer delays the
       ungated registers and the taps below them when a branch on the
       earliest taps stays late. Every late branch counted, so the chain
       grew to 8 buffers
     - 3.479 to 4.068
     - 0.590 / 0.486 / 0.524
   * - c8
     - Only a branch on a tap above the register tree's root counts: the
       chain stops at 4 buffers
     - 3.066 to 3.651
     - 0.585 / 0.497 / 0.529

Trials c2 and c5 repeated c1 and c4 with the arrivals of three gates printed
at each pass; they found the measurement fault that c6 mends. Trial c8 is the
script of commit 32f06dc. Trial c9 ran commit 174f6dd, where the gate feeds
and the register tree's root share one chain procedure: every ``cts:`` line
of its log equals that of ``b19``'s tree step. The widest branches set its skew:
``u_cg_fe`` spreads from 3.066 to 3.645 ns and the ungated registers from
3.153 to 3.639 ns at the slow corner, both as the builder made them.

In ``b17``'s routed sign-off extraction, the fast corner's arrival at the
middle of each branch is 0.407 to 0.434 times the slow corner's, and the
typical corner's 0.619 to 0.638 times, over all 51 branches. A tree balanced
at the slow corner is therefore balanced at the others within about
0.04 ns, and the slow budget binds: the routed balancing works at the slow
corner alone, as before.

Power of the chains
-------------------

``flow/power_estimate.tcl`` (typical corner, placement parasitics, the pin
activity of ``b17``'s sign-off workload window, so an estimate) on the tree
step's database:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``b17`` tree step
     - Trial c8
   * - Clock
     - 9.89
     - 10.9
   * - Sequential
     - 12.1
     - 12.1
   * - Combinational
     - 5.57
     - 5.63
   * - Macro
     - 12.4
     - 12.4
   * - Pad
     - 3.62
     - 3.62
   * - Total
     - 43.6
     - 44.7

The chains, the tap and feed buffers and the buffers of the split roots and
far clock pins add about 1.0 mW of clock power, against the goal's margin of
about 20 mW.

Run b18
-------

Run ``b18`` built commit e4d46e0 (the script of trial c8) from a clean
clone with ``make signoff`` on 8 threads; its tree step repeated c8 to the
picosecond. It was stopped in the second routed repair pass, since its
chain buffers and their output wires had one name each: the extraction's
SPEF could not tell them apart (``STA-1652``, pin not found), so those wires
lost their parasitics, and a netlist cannot hold a cell and a wire of one
name. Commit 09ead97 names the wires apart. What ``b18`` showed before it
was stopped, with those wires unextracted:

- Routed and extracted, the core registers arrived from 2.390 to 3.578 ns
  at the slow corner before the routed balancing, 983 of them outside its
  0.5 ns window. The first pass moved 22 subtrees (2.774 to 3.396 ns, 141
  outside), the second 8.
- The routed repair's new rule gave nine data nets over 2.0 ns a buffer
  beside the driver, among them the two ``u_spec1`` flops of ``b17``. The
  flow then counted 9 slew violations, the nine output pads that are judged
  against their delay tables, against 11 in ``b17``.

Run b19
-------

Run ``b19`` built commit 09ead97 from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads. Its tree step repeated trial c8.

Routed balancing (``flow/clock_balance.tcl``, slow corner, flow
extraction):

.. list-table::
   :header-rows: 1

   * - Pass
     - Core registers before the pass (ns)
     - Outside the 0.5 ns window
     - Subtrees moved
   * - 1
     - 2.446 to 3.574
     - 959
     - 22
   * - 2
     - 2.791 to 3.827
     - 1,382
     - 24

The first pass overshot: a subtree of ``u_cg_mmse``'s branch (129
registers) hung on a new tap arrived at 3.464 to 3.827 ns, 0.4 ns after the
window, since the tap's delay model (0.115 ns plus 0.135 ns per mm) missed
its routed wire. The second pass moved it back by 0.427 ns on its estimate,
and left five subtrees for want of a tap within 0.1 ns of their need:
``u_work0``'s request branch (0.818 ns), a ``u_cg_mmse`` subtree
(0.516 ns) and three subtrees of the ADC frame branch (0.12 to 0.19 ns
early).

The project's check on sign-off's extraction (``scripts/check_final.py``)
gives the core skew as 0.854 / 0.559 / 0.378 ns at the slow / typical /
fast corner, against 0.70 / 0.49 / 0.35 ns (``b17``: 1.034 / 0.635 /
0.425 ns). At the slow corner the earliest registers are the ADC frame
branch's (from 2.807 ns) and the latest ``u_cg_mmse``'s (to 3.661 ns) and
``u_work0``'s request bank (3.389 to 3.598 ns); every other branch lies
between 2.877 and 3.454 ns, a spread of 0.577 ns.

The routed balancing therefore needs what the tree step now has: a chain
where no tap fits, instead of leaving the subtree, and a measured rather
than modelled tap delay, with a third pass on a new extraction.

Sign-off of ``b19`` (``make signoff SIGNOFF_ARGS=--record``, 8 threads):
SIGNOFF FAIL with 27 checks passed, where clocks, electrical and record
failed only on their pending rows, under which nothing failed any more
(the rows are removed). Clock-pin slew is at most 102.4 ps at the typical
corner, every fanout is within 8, and no data pin is over its slew limit.
Setup slack is +0.246 ns and hold slack +0.092 ns over every mode and
corner, power 45.65 mW (clock 11.34, sequential 12.18, macro 12.42,
combinational 6.10, pad 3.60), IR drop 0.36% (4.34 mV), and drc, lvs,
gatesim (24 runs), coverage, mutants and equivalence pass. The latency is
46,376 cycles on the RTL and on both netlists. The project's checks were
run on the same build beside the sign-off command: scan (six chains of
1,828 to 1,829 flops, 40 lockup latches), BIST pass and fail, reset (0 of
16 unknown), TM2.bR (0), utilization 52.6%, hold cells 3.81%, and the power
checks (218 of 218 on both netlists) pass; ``CLOCK_SKEW`` fails as above.

Trial t1: routed balancing with chains
--------------------------------------

Commit 1cbac82 changes ``flow/clock_balance.tcl`` as run ``b19`` asked. A
feed tap that drives a chain lengthens or shortens it, a new tap gets a
chain of ``sg13g2_buf_2`` where it alone would be early, both delays are
measured on each pass's extraction, and a third pass runs. Trial ``t1`` ran
the three passes on ``b19``'s routed database from before its balancing
(``5_3_fillcell.odb``), 8 threads, and extracted once more for the clock
report (``scripts/clock_report.tcl``, slow and fast corners). The routed
repair was not run, so hold buffers and slew buffers are absent.

The first pass measured the tap at 0.102 ns plus 0.161 ns per mm over 16
taps, within 0.03 ns of the old model (0.115 ns plus 0.135 ns per mm) up to
1 mm, and a chain buffer at 0.132 ns over 45 chains. The model therefore
did not cause ``b19``'s overshoot. In ``b19``'s first pass five taps had
been hung on two chain nets of ``u_cg_mmse`` (``..._clock_link_4`` and
``_5``, each driven by a ``sg13g2_buf_2``), and the whole branch then
arrived about 0.4 ns late. Nets driven by a feed tap, feed buffer or chain
buffer are no longer offered as taps. With that, the ``u_cg_mmse`` branch
landed where its moves planned.

.. code-block:: text

   clock balance: 10769 registers at 2.446 to 3.574 ns, window 2.783 to 3.283 ns, 959 outside
   clock balance: tap 0.102 ns + 0.161 ns/mm over 16 taps, chain buffer 0.132 ns over 45 chains
   clock balance: u_core_u_work0_u_cg_request_u_icg_clock_tap   136 registers 3.366 to 3.574 ns, shift -0.351 ns, chain of 13 buffers now 10, error -0.044 ns
   clock balance: 13 subtrees moved, 13 chains changed
   clock balance: 10769 registers at 2.792 to 3.484 ns, window 2.804 to 3.304 ns, 19 outside
   clock balance: 3 subtrees moved, 1 chains changed
   clock balance: 10769 registers at 2.803 to 3.417 ns, window 2.827 to 3.327 ns, 250 outside
   clock balance: 1 subtrees moved, 4 chains changed

.. list-table::
   :header-rows: 1

   * - Core clock, extracted
     - ``b19`` (two passes, after the routed repair)
     - Trial ``t1`` (three passes, before the routed repair)
     - Budget
   * - Skew, slow corner
     - 0.854 ns
     - 0.602 ns (2.851 to 3.453 ns)
     - 0.70 ns
   * - Skew, fast corner
     - 0.378 ns
     - 0.277 ns (1.165 to 1.442 ns)
     - 0.35 ns
   * - Macro advance, slow corner
     - 0.408 to 1.180 ns
     - 0.491 to 1.136 ns
     -

The third pass found two ``u_cg_mmse`` subtrees late with no earlier tap
(0.35 and 0.44 ns off) and left them, so the latest registers are still
``u_cg_mmse``'s. The typical corner was not extracted in the trial.
