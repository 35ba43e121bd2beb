Release 1.1 ECO
===============

Release 1.1 moves the output stage from ``clk_div4`` to the core clock
(eco/README.rst). The ECO ran twice: as a trial (``eco-b14``) on a copy of
run ``b14``'s final database, and then (``r11``) on release 1.0's, run
``r10``, at 9c23612, whose ECO script, patches and Makefile are those of the
later commits.

Trial on ``b14``
----------------

The first edit stopped in ``get_property ... arrival_max_rise`` with a
segmentation fault (``sta::Graph::pinVertices``), because no timing had been
run in the session before the query. The script now reports the worst slack
first, which builds the timing graph. The first complete edit kept the
delay cell that had fed only the removed bypass mux, since the removal of
dead cells looked at buffers alone; it now looks at every cell other than
registers, latches, macros and pads whose outputs drive nothing.

The trial's sign-off run, without decks, bench, coverage and mutants, read
the patched copy of an earlier bench patch, so gatesim, power and IR failed
with ``BENCH FAIL: missing latency figures`` (the bench then read its
vectors from the project's root, and the figures lie only in the copy; the
bench now takes ``+cases``). Every other check that ran passed except
``frozen``, which listed the 21 cells that the change removes, as expected
before the configuration named them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 192 s
   FAIL  frozen       3 of 4 items passed, 256 s
           fail placement: 21 changes: hold42925 (removed), scan_lockup_2_2 (removed), ...
   PASS  crossings    16 of 16 items passed, 339 s
   PASS  slack        105 of 105 items passed, 596 s
   PASS  clocks       52 of 52 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 886 s

The fill cells around the new cells are placed again by the routed repair
under the names that their positions give, and ``frozen`` counted none of
them. The patched ``scripts/check_final.py``, ``scripts/scan_sim.py``,
``scripts/mbist_sim.py`` and ``scripts/reset_xsim.py`` passed on the trial's
database and netlist.

Run ``r11``
-----------

``make final-eco eco-synth BUILD=<r10> ECO_BUILD=<r11> NUM_CORES=6`` took
65 min: the base extraction, the edit with its incremental route, two
routed repair passes with their extractions, the finish step, the GDS merge
with the seal ring and the density fill. The edit found every object by
query:

.. code-block:: text

   eco: 888 nets in the ungated core tree
   eco: 3409 ungated core registers, median arrival 3.010 ns
   eco: clkbuf_regs_1_clk_div4 at 2.128 ns, 0.581 ns to the stage's registers, wanted 2.429 ns, tap on clknet_3_6_2_core_clk_regs estimated at 2.406 ns
   eco: output reset from net34464, 44 um away
   eco: chain2 1828 flops, 2 lockup latches
   eco: hold42925 removed, it drives no load
   eco: 18 cells added or moved, 69 nets routed again

Before the first repair the new ``stage_update`` flop missed hold by
1.278 ns in the repair's own view. Its decode is driven by the divider's
flops, which the tree taps ahead of the other registers (doc/floorplan.rst,
Output tree), as ``port_update``'s is. The repair put four hold buffers on
it, and its own view then read +0.10 ns. Each pass ran one round of antenna
repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Nets routed again
     - Setup / hold in the step's view (ns)
   * - edit
     - 18 (tap, enable flop and decode, 14 hold muxes, reset buffer); 21
       removed
     - 69
     - +0.22 / -1.28 (at the start of the first repair)
   * - routed repair 1
     - 4 buffers (enable fanout, slew), 4 hold buffers
     - 13
     - +0.22 / +0.10
   * - routed repair 2
     - 1 buffer
     - 2
     - +0.22 / +0.10

The bench's exact-cycle check
-----------------------------

The patched bench, run on release 1.0's RTL (only eco/bench.patch applied,
``signoff run signoff/teq_chip_eco1.toml --only bench`` on that copy at
e9597bf), fails in the five runs whose ``send`` falls on the edge at which
``clk_div4`` rises, four cycles early each time:

.. code-block:: text

   FAIL  bench        12 of 17 items passed, 112 s
     fail run/test=workload: BENCH FAIL: output block 0: first nibble launched 46123 core cycles after the last sample, expected 46127
     fail run/test=backtoback: BENCH FAIL: output block 0: first nibble launched 27207 core cycles after the last sample, expected 27211
     fail run/test=drift: BENCH FAIL: output block 2: first nibble launched 17872 core cycles after the last sample, expected 17876
     fail run/test=errors: BENCH FAIL: output block 1: first nibble launched 9131 core cycles after the last sample, expected 9135
     fail run/test=noisy: BENCH FAIL: output block 0: first nibble launched 27207 core cycles after the last sample, expected 27211

On the patched RTL, with both patches applied, the bench passes 17 of 17,
and the workload's latency reads 46,376 cycles, four more than release 1.0's
RTL gives, since its last block is one of those sent on such an edge.

A first sign-off run of ``r11`` gave the bench the patched copy's vectors
through a plusarg (``+cases``), which renamed the runs, so that power and IR
found no run named ``test=workload`` as the locked limits give it and
stopped. The latency figures now lie in the project's ``tests/cases`` beside
their cases, and the plusarg is gone.

Sign-off of ``r11``
-------------------

Before the sign-off run the copy's bench and its design description were
brought to e9597bf's (the bench without ``+cases``), and the record run
wrote ``teq_chip_eco1``'s rows of ``runs/signoff.csv``. Then

.. code-block:: text

   signoff run signoff/teq_chip_eco1.toml -D build=<r11> -D base=<r10> --out <r11 sign-off> --release

took 45 min and ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 411 s
           note: placement: frozen.except allows 21 changes
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  slack        105 of 105 items passed, 880 s
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  lvs          27 of 27 items passed, 2684 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS teq_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its goals read cells_moved 0, cells_resized 0, cells_removed 21, cells_added
27 and nets_rerouted 136. The patched copy's checks, run from the copy on
the same build with the sign-off's extraction, all passed:

.. code-block:: text

   PHYSICAL CHECK PASS: 0 failed, 3 not judged (CLOCK_SKEW clk_div4 slow, CLOCK_SKEW clk_div4 typ, CLOCK_SKEW clk_div4 fast)
   CLOCK_SKEW clk slow: PASS skew 0.408 ns, 10773 registers, insertion 2.709 to 3.118 ns, median 2.916 ns (budget 0.700 ns)
   SCAN_BALANCE: PASS 1828 to 1830 flops, 0.11% (2% at most)
   scan_shift: PASS 6 of 6 chains, 10976 flops (every chain shifts its 512-bit pattern through exactly its listed length)
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr (11 of 11 clean, each faulted macro alone)
   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)
   TM2_SPACING: PASS 0 violations, worst 5.000 um (TM2.bR: 5 um beside lines wider than 5 um over runs above 50 um)

The patched ``scripts/handoff.sh`` then wrote the 22 views of release 1.1
(``HANDOFF: PASS 22 views``, 728 drivers without wires as in release 1.0,
11,020 flops and latches in the chains).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``r10``)
     - Release 1.1 (``r11``)
   * - Setup slack, worst of all modes (ns)
     - +0.229
     - +0.228
   * - Hold slack, worst of all modes and corners (ns)
     - +0.094
     - +0.094
   * - Core clock skew, slow / typical / fast (ns)
     - 0.409 / 0.343 / 0.296 (10,758 registers)
     - 0.408 / 0.342 / 0.295 (10,773 registers)
   * - Lockup latches
     - 52
     - 44
   * - Scan flops, chain 2
     - 1,829
     - 1,828
   * - Hold cells
     - 2,382 (2.34%)
     - 2,385 (2.34%)
   * - Power over the peak window (mW)
     - 77.18
     - 77.40
   * - Workload latency (cycles)
     - 46,372
     - 46,376

The power rise of 0.22 mW lies in the output stage's clock. Comparing the
per-instance power of the two sign-off runs (``power/instances.tsv``), the
stage's subtree (the tap, its root buffer and seven ``buf_16`` buffers of
``core_out_clk_regs``) rose by 152 uW and the stage's 14 flops with their
hold muxes by 59 uW, since they now switch at 115.2 MHz instead of
28.8 MHz. The enable flop and its two fanout buffers add 17 uW, the removed
latches and reset synchronizer save 22 uW, and every other instance together
moves by 15 uW. The patched RTL writes the stage with a register enable, not
a gated clock, so the ECO holds the registers with muxes and the branch runs
at the full rate. A clock gate on the branch, enabled by ``stage_update``,
would save most of the rise; it was not tried.

Not done
--------

Release 1.1 was not built by one ``make signoff`` from a clean checkout: the
ECO's make targets and the sign-off command ran by hand on ``r10``'s build,
and the ``make signoff-eco`` target, which runs the same commands, did not
run.
