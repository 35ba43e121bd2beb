Power
=====

The core has one supply pair, ``VDD`` and ``VSS``, fed from six pads each on
the north and south edges. A ring on TopMetal1 and TopMetal2 runs around the
core, joined to the pads and to the core supply bus of the pad ring. A mesh
of TopMetal1 straps (vertical) and TopMetal2 straps (horizontal) covers the
whole core, macros included. It reaches the cells through via stacks to the
Metal1 rails, and the macros through Metal5 straps across their Metal4
supply pins. The I/O supplies (``IOVDD``, ``IOVSS``) stay inside the pad
ring.

The grid is built by ``flow/pdn.tcl`` and completed by ``flow/pdn_pads.tcl``.
Figures come from run ``ci`` (``make ci`` at commit b68489b, results in
``build/ci``) unless marked as a derivation or an estimate.

Grid
----

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch per net
     - Run ``ci``
   * - Core ring, north and south sides
     - TopMetal2
     - 10 um, 5 um between the ``VDD`` and ``VSS`` lines
     -
     - ``VDD`` outside, 5 um from the core to ``VSS``
   * - Core ring, east and west sides
     - TopMetal1
     - 10 um, 5 um apart
     -
     -
   * - Core straps, vertical
     - TopMetal1
     - 3 um
     - 75.6 um (20 rows), offset 13.6 um
     - 34 per net, 2,063 um long
   * - Core straps, horizontal
     - TopMetal2
     - 5 um
     - 75.6 um, offset 13.6 um
     - 26 ``VDD``, 27 ``VSS``
   * - Cell rails
     - Metal1
     - 0.44 um
     - every row boundary
     - 6,540 ``VDD`` via stacks to TopMetal1
   * - Macro straps
     - Metal5
     - 2 um, 8 um between ``VDD`` and ``VSS``
     - 20 um, offset 4 um
     - over each of the 11 macros

TopMetal1 connects to Metal1 (through Metal2 to Metal5) and to TopMetal2
wherever they cross. The Metal5 straps connect down to the macros' Metal4
pins and up to TopMetal1. Each macro has vertical Metal4 supply pins across
its whole width, every 11.24 um on the single-port macros and every 17.68 um
on the two-port macro. ``VDD!`` covers only the 38.8 um next to the pin edge
(47 um on the two-port macro) and ``VDDARRAY!`` the rest, both on ``VDD``. A
20 um pitch puts at least one ``VDD`` strap over the ``VDD!`` band in either
orientation. The Metal5 straps leave 16 um of every 20 um free for signals
over the macros.

pdngen joins the ring to every pad cell's core supply bus with straps of
8.33 to 13.33 um. It stops the straps of the supply pads one TopMetal2
spacing short of the ring. ``flow/pdn_pads.tcl`` therefore extends each
``VDD`` pad strap on TopMetal2 over the outer ring, and takes each ``VSS``
strap on TopMetal1 under the ``VDD`` ring to the pads' ``VSS`` bus. The gate
after global placement (``flow/check_place.tcl``) requires a strap of its
own net within 150 um of every supply pad, and ``check_power_grid`` on both
nets. Run ``ci`` passed both.

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Centres along the edge, run ``ci``
   * - ``VDD``
     - ``u_pad_vdd_north0`` to ``2``, ``u_pad_vdd_south0`` to ``2``
       (``sg13g2_IOPadVdd``)
     - 804, 1,590 and 2,507 um on both edges
   * - ``VSS``
     - ``u_pad_vss_north0`` to ``2``, ``u_pad_vss_south0`` to ``2``
       (``sg13g2_IOPadVss``)
     - 935, 1,852 and 2,638 um on both edges

Sign-off feeds each rail only at its pads and leaves the pads' own current
out.

Consumption
-----------

Power is judged over the peak window of the workload run (five
back-to-back iterations while the next block streams in) at the typical
corner, on the final netlist with its extracted wires. Release 1.1 drew
77.40 mW there (run ``r12``). Release 2.0 must draw 65.8 mW at most, with
every pin behaving as in release 1.1 to the core cycle.

In release 1.1, 54 mW of the 77.4 mW was clock power: 30.3 mW in the clock
tree and 23.7 mW in the flops, nearly all of it clock-pin power. The tree
builder had chosen ``sg13g2_buf_16`` for every tree buffer, and 3,424 flops
were clocked in every cycle although most of them hold in most cycles. These
flops and the 1,163 buffers of the ungated tree drew 40.9 mW. The macros drew
12.4 mW, the logic between registers 7.3 mW and the pads 3.6 mW. The run
record "Where release 1.1's power goes" gives the breakdown by group, unit
and clock branch.

Release 2.0 takes two changes from this breakdown. Both leave the logic's
function and every cycle at the pins unchanged.

Clock tree buffers
~~~~~~~~~~~~~~~~~~

The root buffer is ``sg13g2_buf_8``, each leaf cluster of eight registers
gets an ``sg13g2_buf_4``, and the levels between are sized from
``sg13g2_buf_2`` to ``sg13g2_buf_8`` (``flow/config.mk``). On release 1.0's
placement the tree's power fell from 29.6 to 15.0 mW at the tree step, with
the worst clock-pin slew at 93 ps at the typical corner (estimate from
placement wires and release 1.1's activity).

Clock gates on holding registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register bank that loads under an enable is clocked through a clock gate
whose enable is that load condition, taken from the same signals in the same
cycle as the old enable, and the bank's hold path is removed. The bank then
loads in exactly the cycles in which it loaded before. Two banks differ:

* The decision store keeps its address decode under its gate. Each bit still
  loads only when ``dec_addr`` names it, and the gate opens on any decoder
  write to an information bit.
* The sample write requests of ``u_samp`` loaded in every cycle in release
  1.1. Their gate opens when the request of the next cycle or the current
  one has ``men`` set. A request register with ``men`` low holds
  ``SRAM_IDLE``, so a closed gate leaves the value that a load would have
  written, and the macro wrappers take address, data and mask only from a
  request with ``men`` set. ``make prove`` shows that the gated unit is
  cycle-equivalent at its outputs to release 1.1's in the functional mode
  (tb/README.rst, Equivalence of the sample unit).

A request gate in a macro wrapper is opened by ``men`` of the request
that the wrapper takes in at that edge, before ``func_hold``, as the load
enable was. The two-port LLR wrapper has a request gate and a read gate for
each port, each opened by its own port's request and ``read_pins_q``. The
counters' gates open on a clear, or on a counted event while the counter is
below 0xFFFF (saturating counters), so a saturated counter holds. The SPI
output register's gate opens at a frame start, at the end of the header and
on each SPI clock edge, its three load conditions.

Every gate is the clock gate wrapper (``rtl/clk_gate.sv``,
``sg13g2_slgcp_1``) with ``scan_en`` on its test enable, so that every flop
shifts in the shift mode, and it sits at the root of the registers that it
gates. In the capture mode a gate follows its functional enable, so a
gated flop holds where its enable is low. No gate is placed on a macro's
clock pins, since ``A_CLK`` and ``A_BIST_CLK`` share the branch. A macro's
read-data register is opened by ``read_pins_q``, which is high in the cycle
after a functional or BIST read at the macro's pins, so that the last read
of a burst and every BIST read are captured.

.. list-table::
   :header-rows: 1

   * - Banks
     - Gates
     - Flops
     - Enable
     - Load fraction in the peak window
     - Saving (estimate, mW)
   * - Request registers (address, data, mask) of the 11 macro wrappers
     - ``u_cg_request`` (``u_cg_request_a``, ``_b`` in ``u_llr``)
     - 1,190
     - the request's ``men``
     - 0.9% (sample macros ``a``) to 42% (FFT working macros)
     - 8.5
   * - Read-data registers of the 11 macro wrappers
     - ``u_cg_read`` (``u_cg_read_a``, ``_b`` in ``u_llr``)
     - 672
     - ``read_pins_q``
     - 0.02% to 21%
     - 5.5
   * - Sample write requests in ``u_samp``
     - ``u_cg_samp_a0_req`` to ``u_cg_samp_b1_req``
     - 492
     - a request now or in the next cycle
     - 1.7% to 11%
     - 4.1
   * - Decision store in ``u_out``
     - ``u_cg_store``
     - 252
     - a decoder write to an information bit
     - 2.7%
     - 2.2
   * - ADC frame register, sample read data and write indexes
     - ``u_cg_frame_data``, ``u_cg_samp_rd_data0``, ``_1``,
       ``u_cg_write1_index``, ``u_cg_write2_index``
     - 212
     - the frame event, the read return, the write pipeline
     - 0.8% to 8.3%
     - 1.8
   * - SPI counters, configuration and shift registers
     - ``u_cg_count`` (five counters), ``u_cg_noise_var``,
       ``u_cg_pll_gains``, ``u_cg_doppler_gain``, ``u_cg_shift``, ``u_cg_out``
     - 159
     - the counted event or clear, the register's write, the SPI clock edge
     - 0% in the workload
     - 1.4

The estimate takes about 9 uW for a flop clocked in every cycle (its clock
pin and its share of the leaf buffers in release 1.1) and counts the cycles
in which the bank does not load, from the workload run on the RTL. It
leaves out the gates' own power and assumes that the tree builder puts the
leaf buffers below the gates. Together the 44 gates on 2,977 flops save about 23.6 mW and the
tree buffers about 14.6 mW, so release 2.0 should draw near 40 mW
(estimate). The two estimates overlap, since smaller leaf buffers also make
each gated flop's share smaller.

The sample request registers, the SPI counters, the SPI output register and
the three wide configuration registers have asynchronous resets, and their
gates also open while the core reset is asserted. A reset that is already
low when a simulation starts has no falling edge, and the gated registers
would then take their reset only at a clock edge that the closed gate never
gives. The gate is still open at the edge at which the core reset is
released, and the register's data input is then its next value, not its
own output. The reset removal check of sign-off keeps the release after that
edge at every flop. The other gated banks have no reset.

The gates move most registers behind a branch of their own, and the tree
step balances each branch through a tap buffer, a chain of ``sg13g2_buf_2``
and a feed buffer (doc/floorplan.rst, Gate balancing). On run ``b17``'s
placement those buffers, with the buffers of the split roots and far clock
pins, add about 1.0 mW of clock power: 10.9 mW against 9.89 mW at the tree
step (estimate, runs/clock_2_0.rst).

The macros were checked for accesses whose data is not used. In the peak
window every enable at a macro's pins belongs to a request whose data is
used. The front end reads the same sample word in consecutive cycles in
1,265 of 3,825 reads of each of the ``b`` sample macros, which could save
about 0.3 mW (estimate) if the fetch reused the returned word. That change
was not made, since it moves the fetch's timing.

The FFT's input registers (``din0_q``, ``din1_q``) were not gated, since
they change in 96% of the cycles in which the FFT's clock runs.

Release 2.0 draws 45.27 mW over the peak window in run ``r20`` and in its
release run ``r21``, 41.5% below release 1.1's 77.40 mW and 20.5 mW under
the goal:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (``r12``)
     - Release 2.0 (``r20``)
   * - Clock tree
     - 30.3 mW
     - 11.00 mW
   * - Sequential
     - 23.7 mW
     - 12.19 mW
   * - Macros
     - 12.4 mW
     - 12.42 mW
   * - Combinational
     - 7.3 mW
     - 6.06 mW
   * - Pads
     - 3.6 mW
     - 3.60 mW
   * - Total
     - 77.40 mW
     - 45.27 mW

The result lies about 5 mW above the estimate of 40 mW, which left out the
gates' own power and the buffers that balance the gated branches. The group
split was not compared with the estimate.

Static drop budget
------------------

The limit is 2% per rail at 1.25 times the power of the peak workload. Drop
is linear in current, so the limit at the workload's own power is
2% / 1.25 = 1.6%. Sign-off computes power and drop at the typical corner
(1.20 V, 25 C) by default, so the budget is 19.2 mV per rail. The chip is one
level, so the whole budget belongs to it.

The peak workload is five back-to-back iterations while the next block
streams in. The testbench's workload run prints the window, and sign-off
averages power over it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``peak_start_ns``
     - 2,149,278.4
     - bench ``workload``, sign-off bench check at b68489b
   * - ``peak_end_ns``
     - 2,548,287.4
     - same
   * - Window
     - 399,009 ns, 45,968 core cycles
     - derivation (five iterations of 9,194 cycles)

No simulation of the final netlist has given the workload's power yet. The
estimate below is ``report_power`` on the run ``ci`` database after
``detailed_placement``, at the typical corner, with the tool's default
activity (0.1 on the inputs, propagated) and no clock tree. It is an
estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (estimate)
   * - Macros
     - 35.1 mW
   * - Sequential cells
     - 19.6 mW
   * - Combinational cells
     - 1.3 mW
   * - Pads
     - 3.2 mW
   * - Total
     - 59.2 mW
   * - Core rail current without the pads
     - 46.7 mA

Resistances
-----------

The sheet and via resistances are the kit's, from its technology LEF
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``, the
same values as ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``).
Sign-off uses these.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet resistance
     - Via to the layer above
   * - Metal1
     - 0.135 ohm/sq
     - Via1, 20 ohm per cut
   * - Metal2 to Metal4
     - 0.103 ohm/sq
     - Via2 to Via4, 20 ohm per cut
   * - Metal5
     - 0.103 ohm/sq
     - TopVia1, 4.0 ohm per cut
   * - TopMetal1
     - 0.021 ohm/sq
     - TopVia2, 2.2 ohm per cut
   * - TopMetal2
     - 0.0145 ohm/sq
     -

Note that the flow's ``setRC.tcl`` writes its own per-length values into the
database for Metal1 to Metal5 and the vias. In the database Metal1 reads
1.37 ohm/sq and every via a tenth of the kit's value. An
``analyze_power_grid`` run on a flow database therefore uses other
resistances than sign-off.

Derivation of the straps
------------------------

Current enters at the six pads of a rail, spreads along the ring and the pad
ring's supply bus, and flows into the mesh from all four sides. The drop has
three parts: the ring and bus, the mesh, and the local path from the nearest
strap crossing through the via stack and the Metal1 rail (or the Metal5
strap of a macro).

The ring and mesh were modelled as a resistor network with a node at every
strap crossing, TopMetal1 segments of 0.021 ohm/sq / 3 um = 7.0 mohm/um,
TopMetal2 segments of 0.0145 / 5 = 2.9 mohm/um, a ring loop with the pad
bus in parallel (TopMetal1, Metal5, Metal4 and Metal3 of about 18 um each,
0.49 mohm/um on the north and south sides and 0.55 mohm/um on the east and
west sides), the six pad feeds held at the supply, and the rail current
drawn equally at every mesh node. The result is the worst drop per ampere
of rail current, a derivation.

.. list-table::
   :header-rows: 1

   * - Grid
     - Ring and bus
     - Worst in the mesh
   * - Flow's grid (TopMetal1 3 um, TopMetal2 5 um, 75.6 um pitch)
     - 36.0 mV/A
     - 47.0 mV/A
   * - Same, ring without the pad bus
     - 57.5 mV/A
     - 62.0 mV/A
   * - TopMetal1 1.5 um
     - 52.9 mV/A
     - 70.8 mV/A
   * - TopMetal1 6 um
     - 23.4 mV/A
     - 29.0 mV/A
   * - Both pitches 151.2 um
     - 48.9 mV/A
     - 76.5 mV/A

The local part was measured with ``analyze_power_grid`` on the same
database at the kit's resistances. With its default source model the drop at
the core centre stayed below 0.01 mV, so the tool fed the top layer rather
than the pads and saw the local part alone. The worst drop was 1.13 mV on
``VDD`` and 1.22 mV on ``VSS`` at 46.7 mA, about 26 mV/A (run
``ci``, estimate). Both worst points lie at drivers of nets that are not yet
buffered at this stage (``u_rst_core.u_bypass`` and the BIST controller).
The median cell saw less than 0.01 mV. A via stack from TopMetal1 to Metal1
is 4 x 20 / 7 + 4.0 / 3 = 12.8 ohm (seven cuts per level, three on TopVia1),
and its share of the current is small.

The grid is sized for a rail current of 200 mA (240 mW of core power), about
four times the estimate, because the estimate has no clock tree and no
workload activity. At that current the flow's grid takes 9.4 mV in the ring
and mesh and 5.2 mV locally, 14.6 mV in all (1.2%) against 19.2 mV.
TopMetal1 straps of 1.5 um would take 19.4 mV and a doubled pitch 20.5 mV,
so 3 um at 75.6 um is the narrowest and sparsest choice that meets the
budget. The pitch of 20 rows keeps every via stack at the same place in its
rows. TopMetal2 straps stay at 5 um, the widest line that rule TM2.bR leaves
alone, and without them the mesh would drop 62.9 mV/A. The ring and bus take
the largest share, so the ring is 10 um wide on both layers, twice the strap
width. The pair with its 5 um gaps takes 30 um of the 60 um between the pads
and the core, and the pad straps cross the rest.

By the same figures the grid meets the limit up to a rail current of about
260 mA (about 315 mW), and the estimate above gives a drop of about 3.4 mV
(0.28%). Both are derivations. Sign-off's own figure replaces them once the
workload runs on the final netlist.

TopMetal2 spacing (TM2.bR)
--------------------------

A TopMetal2 line wider than 5 um must keep 5 um from a neighbour that runs
beside it for more than 50 um. This holds for rings and straps too. The
TopMetal2 straps are exactly 5 um wide, so the rule binds them only beside a
wider line. The ring lines are 10 um wide with 5 um between ``VDD`` and
``VSS``, which meets the rule with no margin. The pad straps are 8.33 to
13.33 um wide and run 70 to 80 um from the pads to the ring, so the rule
binds them too.

A measurement on the run ``ci`` database, over every TopMetal2 shape of the
supply nets, found 345 lines wider than 5 um and 10,238 pairs that run side
by side for more than 50 um. The smallest gap was 5.0 um, between the
``VDD`` and ``VSS`` ring lines, and no pair was closer. Between pad straps
the smallest gap was 8.33 um, on the east edge. The project has no script
that repeats this on the final layout yet.
