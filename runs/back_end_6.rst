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
seven ``sg13g2_dlygate4sd3_1`` cells. Six were inserted by the fast hold
stage in func (14 endpoints at -0.47 ns, 50 cells), on the paths from the
decision store (``u_out.store_q``, on ``clk``) into the stage, which run
through the same selection gates, and one by the stage in capture:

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
registers of ``u_work1`` and ``u_spec1`` at 4.0 ns, lost about 0.6 ns on
that path. Every feed now reaches its tree net through a tap buffer beside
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
