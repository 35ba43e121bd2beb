Output tree, tap buffers and macro pins
=======================================

The sign-off of run ``b11`` left four classes open: capture setup on the
output stage (-0.930 ns), one hold endpoint at the fast corner (-0.041 ns),
slew and capacitance at 21 macro pins, and the project's core clock skew
(1.328 ns at the slow corner against 0.700 ns). Each was traced on the
databases of ``b11`` before a change was made, and each change was tried on
a copy of a ``b11`` database before run ``b12`` was started.

Capture setup
-------------

The failing path runs from ``u_out.u_stage.active`` through the nibble
selection into ``u_out.u_stage.out_data[3]``, and 4.6 ns of its 8.98 ns are
seven ``sg13g2_dlygate4sd3_1`` cells. By their numbering, six came from the
fast hold stage in func (14 endpoints at -0.47 ns, 50 cells), on the paths from the
decision store (``u_out.store_q``, on ``clk``) into the stage, which run
through the same selection gates, and one from the stage in capture:

.. code-block:: text

   Startpoint: u_core.u_out.store_q[239]$_DFFE_PP_ (clk)
   Endpoint: u_core.u_out.u_stage.out_data[3]$_DFF_PN0_ (clk_div4)
      1.367   ^ u_core.u_out.store_q[239]$_DFFE_PP_/CLK
      1.513   ^ u_core.u_clk_div.count_q[1]$_DFF_PN0_/CLK
      2.160   ^ u_core.u_out.u_stage.out_data[3]$_DFF_PN0_/CLK
      0.277   slack (MET), fast corner, with the delay cells

The divider register sat on a leaf of the core tree, so the whole output
tree came a divider, a mux and three levels of buffers after the core
registers (4.8 ns against 2.9 ns at the slow corner). The tree step now
hangs the divider register on the ungated tree where the stage's median
meets the core registers' median, and the mux's test input where it
arrives with the divider's output (Floorplan and clocking, section Output
tree). On ``b11``'s placement, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - tree as in ``b11``
     - new taps
   * - Output stage median against core median (slow)
     - 5.26 ns against 3.50 ns
     - 3.34 ns against 3.59 ns
   * - Fast hold stage, func
     - 14 endpoints, 50 cells
     - 2 endpoints, 2 cells
   * - Fast hold stage, capture
     - 8 endpoints, 16 cells
     - none
   * - Capture setup at ``out_data[3]``
     - +0.33 ns (worst capture slack after the capture stage)
     - +2.49 ns

Macro pins
----------

The misses sit at ``u_llr``'s address inputs, driven by ``sg13g2_buf_1``
cells 200 um away over 390 to 410 um of wire, and at data outputs of
``u_spec0`` and others, whose nets run 260 to 380 um to the read logic. The
routed repair's ``repair_design`` had buffered ``u_spec0``'s ``A_DOUT[9]``
with a buffer 226 um down the wire, which left 75 fF on the pin. The routed
repair now first gives every macro pin over its limit less the flow's
margins (51 fF, 0.417 ns) an ``sg13g2_buf_4`` just outside the macro's edge
beside the pin, on the extracted parasitics and before any other repair.
The stage also runs twice, since on ``b11`` the second pass mended what the
first pass's rerouting moved.

A pass with the new stage on a copy of ``b11``'s routed database buffered 94
macro pins, moved or added 98 cells, routed 193 nets again with 0 router
and 0 antenna violations, and ended at +0.08 ns of setup and +0.10 ns of
hold in its own view. The slew and capacitance misses left in that view,
read with its extraction at the slow corner, are the nine output pads under
their board loads, which the sign-off configuration covers as macro pins.

Core clock skew
---------------

The skew stayed over budget after three attempts in back_end_5.rst. The
fourth looked at the load on the tree's own nets, read at the slow corner
with the sign-off extraction of ``b11``:

.. code-block:: text

   clknet_2_3_1_core_clk_regs   0.437 pF  samp_b1, samp_a1, llr, chest1 macro feeds, clkbuf_2_3_2
   clknet_2_3_2_core_clk_regs   0.347 pF  work1, spec1 macro feeds, clkbuf_2_3_3
   clknet_2_1_2_core_clk_regs   0.337 pF  work0, spec0, chest0 macro feeds, clkbuf_2_1_3

The macro and gate feeds hung straight on second-level nets, and their
long wires slowed those nets' buffers. The latest registers, the wrapper
registers of ``u_work1`` and ``u_spec1`` at 3.85 ns, lost about 0.6 ns on
that path (the excess delay of the loaded buffers and wires along it, read
with derates). Every feed now reaches its tree net through a tap buffer beside
the net's driver. On ``b11``'s placement, with placement parasitics, the
core tree's spread went from about 0.95 ns (3.035 to 3.981 ns, the
divider's low bit left out) to 0.888 ns (2.934 to 3.822 ns), and the tree
step's hold cells from 1,598 to 1,109.

Run ``b12``
-----------

Run ``b12`` was built from a clean build folder on 8 threads. Synthesis,
floorplan and placement ran at 16b9485; the run was stopped as the tree
step began and continued at 0e19088, which adds the tap buffers. No input
of the earlier stages differs between the two commits.

The tree step on ``b12``'s placement gave the same figures as the trial, and
global routing ended with no overflow, setup at +0.108 ns and hold at
+0.100 ns in the flow's view. The core tree at that stage, with global-route
parasitics at the slow corner:

.. code-block:: text

   b11  clk rise: 10758 registers, insertion 2.856 to 4.485 ns, median 3.293 ns, skew 1.629 ns
   b12  clk rise: 10758 registers, insertion 2.860 to 4.184 ns, median 3.277 ns, skew 1.323 ns

The second-level nets now carry 0.05 to 0.07 pF. The late end is still the
wrapper registers of ``u_work1``, now behind third- and fourth-level nets of
the builder's own tree whose wires run round the north macros (0.27 to
0.32 ns a buffer where the others take 0.12 ns).

The first routed repair of ``b12`` ran at 8b9975a and was not
kept. Detailed routing ended with 0 violations; the first pass buffered
123 macro pins and repaired setup from -1.95 ns to +0.06 ns in its own view,
but its rerouted result read -0.35 ns, and the second pass left -1.13 ns on
three MBIST mismatch registers:

.. code-block:: text

   ^ place36843/X  (sg13g2_buf_4)  0.169 pF  0.282 ns   5.818
   ^ wire43243/X   (sg13g2_buf_2)  0.260 pF  0.825 ns   6.623   first pass, then resized
   ^ fanout43313/X (sg13g2_buf_1)  0.055 pF  0.354 ns   7.369   second pass
   ^ wire43315/X   (sg13g2_buf_1)  0.190 pF  1.201 ns   8.405   second pass
   ^ wire43314/X   (sg13g2_buf_1)  0.160 pF  1.012 ns   9.543   second pass
     -1.133 ns  slack (VIOLATED) at u_core.u_mbist.mismatch_q[4]

Nets that a repair creates have no parasitics in the repair's session
(EST-0027), so ``repair_design`` sized its new buffers as if they drove no
wire; the first pass's ``wire43243`` drove 0.49 pF of routed wire with a
3.07 ns slew. Reading the extraction over placement estimates, so that new
nets get an estimate, stops OpenROAD (EST-0104, inconsistent parasitics
state). The repair now raises every new buffer of ``repair_design`` to at
least ``sg13g2_buf_4`` and repairs setup by sizing and pin swaps alone, so
that no net loses its extracted wires. The routed repair of ``b12`` was run
again from the detailed route (``5_3_fillcell.odb``) at b5fd639.

The second routed repair of ``b12`` (b5fd639), in its own view:

.. list-table::
   :header-rows: 1

   * - Pass
     - Macro pins buffered
     - Cells changed, nets rerouted
     - Setup (ns)
     - Hold (ns)
     - Slew and capacitance misses
   * - before
     -
     -
     - -1.95
     - -0.93 (read before the stage excludes hold into clk_div4 and out_clk)
     - 35 and 50
   * - 1
     - 123
     - 216, 447
     - +0.04
     - +0.04
     - 9 and 9 (the output pads)
   * - 2
     - 9
     - 12, 24
     - +0.03
     - +0.10
     - 9 and 9 (the output pads)

Both passes routed with 0 router and 0 antenna violations. The first
pass's ``repair_design`` raised 13 new buffers to ``sg13g2_buf_4``.

Sign-off of ``b12``
-------------------

``make signoff`` at ee3d724 ended with ``SIGNOFF PASS teq_chip: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` (runs/signoff.rst). The
project's checks pass except the core clock skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b11``
     - ``b12``
   * - Setup, worst mode, slow (ns)
     - -0.930 (capture)
     - +0.045 (func and capture)
   * - Hold, worst mode, fast (ns)
     - -0.041
     - +0.078
   * - Pins over their slew and capacitance limits (slow)
     - 12 and 9
     - 0 and 0
   * - Core clock skew, slow / typical / fast (ns)
     - 1.328 / 0.916 / 0.680
     - 1.108 / 0.796 / 0.621
   * - Core clock insertion at slow (ns)
     - 2.525 to 3.854
     - 2.513 to 3.621
   * - Hold cells
     - 2,931 (2.87%)
     - 2,363 (2.32%)
   * - Cell area (um2)
     - 1,688,300
     - 1,681,300
   * - Power over the peak window (mW)
     - 76.8
     - 77.1

The core clock skew stays over its budget after the fourth attempt. With
the tap buffers it came out 0.22 ns lower at the slow corner. Its late end is
still the wrapper registers of ``u_work1`` and ``u_spec1``, whose tree nets
run round the north macros where the tree builder's estimate ran straight.
A fifth way would balance on the global route's clock wires, after the
router has shown the detours; it was not tried. Sign-off hold is met with
this skew, and the hold cells are 2.32% of the cell area.
