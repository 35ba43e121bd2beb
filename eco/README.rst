Release 1.1: output stage on the core clock
===========================================

Release 1.1 is a functional ECO on the routed database of release 1.0. It
moves the registers of the output stage from ``clk_div4`` to ``clk``. The
frozen RTL and scripts of release 1.0 stay as they are, so that ``make``
rebuilds release 1.0's database first. This folder holds the change: patches
to the RTL, the bench and the constraints, which ``make`` applies to a copy of
the project in the build folder, and the script that edits the routed
database.

Fault in release 1.0
--------------------

``out_stage`` runs on ``clk_div4``, the output of the divider register
``u_clk_div.count_q[1]`` behind the test clock mux ``u_div4_mux``, and reads
core registers (``u_out.go_q``, the decision store) directly, timed as a
synchronous path. In RTL simulation, and in a gate-level simulation without
delays, ``clk_div4`` rises in the same time step as the core registers take
their new values, so the stage samples them after the ``clk`` edge. In the
chip the divider's clock-to-output delay makes the stage sample them before
the edge, which is what static timing and its hold check assume. A ``send``
taken on that edge reaches the pins four core cycles earlier in simulation
than in the chip, so the RTL is not a cycle-exact model of the chip at its
output pins.

Change
------

The registers of ``out_stage`` (``ready``, ``active``, ``index[5:0]``,
``out_data[3:0]``, ``out_valid``, ``out_start``) are clocked by ``clk`` and
load only in the core cycle that ends with a rising edge of ``clk_div4``. The
divider gives the enable ``stage_update`` from a new register, set when
``count_q`` is 0, so that it is high while ``count_q`` is 1. The stage then
takes ``go_q`` and the store at the same ``clk`` edge at which ``clk_div4``
rises, with the values from before that edge, as the netlist of release 1.0
does.

* No register is clocked by ``clk_div4``. The divider runs on ``clk``, and
  ``u_div4_mux`` stays and drives ``out_clk`` alone. The generated clocks
  ``clk_div4`` and ``out_clk`` stay.
* The bus registers ``out_port`` keep ``port_update`` (high while ``count_q``
  is 2) and change one core cycle after ``out_clk`` rises. The output bus
  multicycle (design review C2) and its bench assertion stay.
* ``send`` taken at edge S: nibble 0 is launched at the first rising edge of
  ``clk_div4`` after S (S + 1 to S + 4), and reaches the pins one core cycle
  later (S + 2 to S + 5). RTL, the synthesized netlist and the final netlist
  give the same cycle.

Reset
~~~~~

The output stage and the bus registers are reset by the core reset
``core_rst_n``, as the divider already is. The output reset synchronizer
``u_rst_out`` (two flops on ``clk_div4`` and a test bypass mux) is removed,
with its tie cell, since a second synchronizer of ``rst_n`` on ``clk`` would
serve no function. The output domain leaves the reset table. The minimum
length of ``rst_n`` stays 1.1 us, which is set by the ADC domain, and the core
including the output logic leaves reset within 3 ``clk`` cycles of the
release. ``busy`` is high while the core is in reset, and the bus is low.

Scan
~~~~

The 14 stage flops move from the output tree to the core tree, and the two
flops of ``u_rst_out`` leave their chain, which is joined across them. The new
``stage_update`` flop follows ``port_update`` in its chain. The order of every
chain stays otherwise. No flop is left on the output tree, so the eight lockup
latches of chain 2 that stood between the core and output trees now stand
between two core-tree flops, serve no function and are removed with their tie
cells. Chain 2 shortens from 1,829 to 1,828 flops (0.1%), and the chain
definitions and the test pin map are written again from the changed chains.

ECO on the routed database
--------------------------

``eco/eco_output_stage.tcl`` reads a copy of release 1.0's final database,
with an extraction of it for its clock estimates, and finds every object by
query.

1. Re-clock the stage from the core tree. The buffer on the test clock mux's
   output that heads the stage's subtree is hung, through a tap buffer
   (``sg13g2_buf_8``), on the ungated core tree net whose estimated arrival
   brings the stage's registers to the median of the ungated core registers.
   The estimate is the routed clock balancing's (0.115 ns beside the net's
   driver and 0.135 ns per mm of wire). The mux then drives the ``out_clk``
   pad branch alone.
2. Add the enable: the scan flop ``u_core.u_clk_div.stage_update`` and its
   decode (``sg13g2_nor2_1`` of ``count_q``) beside ``port_update``, and an
   ``sg13g2_mux2_1`` in front of each stage flop's D pin that holds its Q while
   the enable is low.
3. Drive the old output reset net from the nearest net of the core reset tree
   with fewer than eight loads, through a buffer, and remove ``u_rst_out``.
4. Rewrite the chains as above, and remove the delay, tie and buffer cells
   that fed only removed cells.
5. Place the new cells in free sites with every existing cell locked, and
   route the changed nets incrementally.

The flow's routed repair (``flow/eco_extract.tcl`` and ``flow/eco_route.tcl``,
two passes) then repairs slew, capacitance, setup and hold on the extracted
wires, and the flow's finish step and the density fill write the database,
the netlist, the GDS with seal ring and fill, and the extraction.

Verification
------------

* The bench checks the exact core cycle of every nibble at the pins. It fails
  on release 1.0's RTL and passes on the patched RTL and on both netlists of
  release 1.1.
* The control unit test ``out`` checks the exact cycle of nibble 0 in every
  phase of the divider, decoder writes at and one edge before a launch, and
  ``busy`` after a reset.
* ``signoff/teq_chip_eco1.toml`` signs off the ECO with the locked limits and a
  ``[frozen]`` table (pins, pin order, outline, placement) whose ``except``
  list names only the cells that the ECO touches.
* ``scripts/check_final.py``, ``scripts/check_tm2.py``,
  ``scripts/scan_sim.py``, ``scripts/mbist_sim.py`` and
  ``scripts/reset_xsim.py`` of the patched copy run on the ECO's final
  database and netlist.
