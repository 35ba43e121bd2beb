Floorplan and clocking
======================

Honeyguide-TEQ is one flat die with a ring of 61 pads around a rectangular
core. The eleven SRAM macros sit in two stacks against the south and north
core edges, the sample macros in the south and the FFT, spectrum and
channel-estimate macros in the north. Each stack is split into a west and an
east column against the core edges. The logic fills the channels between
facing macro pins, the central band between the stacks and the middle of the
core between the columns, which is also the vertical routing channel.
``u_llr`` sits at the east end of the central band next to the decoder and
the output pads. The power grid is described in the power grid specification.

Figures in this document come from run ``b6``, the flow to the final GDS
with the RTL and flow scripts of commit 0ece6a8 (see runs/back_end_3.rst), unless
another run is named. A figure without a run is a derivation from the ones
that are named. Since run ``b9`` synthesis keeps every RTL register, which
adds 5.8% of cell area, and the same derivation gives a core of
2,652.00 x 2,075.22 um (aspect ratio 1.278, utilization 52.4%, see
runs/back_end_4.rst). The floorplan is otherwise unchanged.

Die and core size
-----------------

The core is sized in ``flow/floorplan.tcl`` from the synthesized netlist. The
standard cell area (without the buffers that the floorplan step removes) is
grown by ``CELL_AREA_GROWTH`` = 1.40 for scan, clock tree and repair, the
macro area is added, and the sum is divided by the 53% utilization target.
Utilization counts standard cells without fill and decap, plus macros, over
the core area. The width and height follow from the aspect ratio target of
1.28 (the limit is 1.3) and are rounded up to the site width (0.48 um) and
the row height (3.78 um). The growth factor is an estimate. The first clock
tree run measured 1.38, and the routed run ``b6`` grew the cells from
1,123,453 um2 to 1,546,874 um2 (1.38 times).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Run ``b6``
   * - Standard cells, synthesized
     - 0.65 mm2 (estimate)
     - 1,123,453 um2
   * - Standard cells, routed (no fill or diodes)
     -
     - 1,546,874 um2
   * - Macros (11)
     - 1.25 mm2
     - 1,247,974 um2
   * - Core
     - 2,140 x 1,675 um (3.58 mm2)
     - 2,610.24 x 2,041.20 um (5,328,022 um2)
   * - Aspect ratio
     - 1.3 at most
     - 1.279
   * - Utilization, routed
     - 53%
     - 52.5%
   * - Core origin
     -
     - (380.16, 381.78) um
   * - Die
     -
     - 3,370.56 x 2,804.76 um

For run ``b6`` the core area is (1,123,453 x 1.40 + 1,247,974) / 0.53 =
5,322,140 um2, which at an aspect ratio of 1.28 gives 2,610.0 x 2,039.1 um,
rounded up to 5,438 sites and 540 rows. The synthesized cell area is 1.73
times the plan's estimate, so the core grew by 49% over the plan. The
floorplan check (``scripts/check_floorplan.py``) accepts 53% +- 1.5% with
the growth applied.

The core origin is 140 um for the bond pads and seal ring, 180 um of pad
depth and 60 um for the supply ring, rounded up to the site and row grid.
The die is the core plus twice that origin.

Two other bounds are far from binding. The macro arrangement needs a core of
at least 1,728.96 x 1,518.79 um (two 784.48 um macros side by side with their
halos, and both stacks with ``u_llr`` between them), which leaves 834 um of
width and 485 um of height for logic. The pad ring needs an edge of about
2,240 um for 20 pads of 80 um, against 2,683 um available on the north and
south edges, so the die is core-limited.

Pad ring
--------

Pads are 180 um deep and sit 140 um inside the die edge. The outer 140 um
holds the 70 x 70 um bond pads (``bondpad_70x70``) and the seal ring. Corners
are ``sg13g2_Corner``, gaps are filled with ``sg13g2_Filler*`` cells, and the
ring is joined by abutment, which also carries the core and I/O supply buses
of the pad cells around the die. Pads are placed by ``flow/pads.tcl``.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Count
     - Use
   * - ``sg13g2_IOPadIn``
     - 24
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 7
     - ``out_clk``, ``out_data[3:0]``, ``out_valid``, ``out_start``
   * - ``sg13g2_IOPadTriOut16mA``
     - 2
     - ``spi_miso``, ``tdo``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 6 each
     - core supply, three of each on the north and south edges
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 8 each
     - I/O supply, four of each on the north and south edges

The order along each edge is as follows. West and east run from south to
north, north and south run from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order
     - Pitch (run ``ci``)
   * - West (14)
     - ``adc_data[0]`` to ``adc_data[5]``, ``adc_clk``, ``adc_sync``,
       ``adc_data[6]`` to ``adc_data[11]``
     - 147 um
   * - East (7)
     - ``out_data[0]``, ``out_data[1]``, ``out_data[2]``, ``out_clk``,
       ``out_data[3]``, ``out_valid``, ``out_start``
     - 275 um
   * - North (20)
     - iovdd, iovss, ``spi_sclk``, vdd, vss, ``spi_csn``, iovdd, iovss,
       ``spi_mosi``, vdd, ``clk``, vss, ``rst_n``, ``spi_miso``, iovdd, iovss,
       vdd, vss, iovdd, iovss
     - 131 um
   * - South (20)
     - iovdd, iovss, ``tck``, vdd, vss, ``tms``, iovdd, iovss, ``tdi``, vdd,
       ``tdo``, vss, ``trst_n``, ``scan_en``, iovdd, iovss, vdd, vss, iovdd,
       iovss
     - 131 um

``adc_clk`` and ``out_clk`` sit in the middle of their buses, and ``clk``
near the centre of the north edge. The core supply pads are spread along the
north and south edges, about 800 um apart, to feed the supply ring evenly.
Each signal port's pin is moved from the TopMetal2 bond pad to Metal5 over
the same area, since signals stay on Metal1 to Metal5.

Macros
------

Macros are placed by ``flow/macros.tcl`` and fixed. Every macro keeps its
pins on a long edge facing logic and is never rotated by 90 degrees, because
its supply pins run vertically on Metal4 and are reached by horizontal
Metal5 straps. R0 puts the pins on the south edge, MX on the north edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Pins face
     - Lower left, run ``b6`` (um)
   * - ``u_samp_a0``, ``u_samp_a1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - MX
     - sample channel
     - (420.16, 421.78), (2,165.92, 421.78)
   * - ``u_samp_b0``, ``u_samp_b1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - R0
     - sample channel
     - (420.16, 733.12), (2,165.92, 733.12)
   * - ``u_chest0``, ``u_chest1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - R0
     - central band
     - (420.16, 1,826.64), (2,165.92, 1,826.64)
   * - ``u_spec0``, ``u_spec1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - MX
     - FFT channel
     - (420.16, 2,025.42), (2,165.92, 2,025.42)
   * - ``u_work0``, ``u_work1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - R0
     - FFT channel
     - (420.16, 2,264.20), (2,165.92, 2,264.20)
   * - ``u_llr``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - R0
     - decoder, south of it
     - (2,547.79, 1,265.67)

Each stack has a west column at the west halo and an east column at the east
halo. The macros block Metal1 to Metal4, so the 961 um between the columns
is the vertical routing channel from the central band to the sample and FFT
channels, and the logic of those channels spreads into it. With both stacks
at the west halo the first global route found no vertical capacity over the
north stack (runs/back_end_1.rst), and with the columns split it converged
with no overflow (runs/back_end_2.rst). The south stack is ``u_samp_a*`` (pins north), a 120 um sample
channel, then ``u_samp_b*`` (pins south). The channel holds the sample write
path and the front end's read registers, and both macro pairs face it. The
north stack is ``u_work*`` (pins south), a 120 um FFT channel holding the
butterfly and the memory registers, ``u_spec*`` (pins north), two halos, then
``u_chest*`` (pins south) facing the combiner in the central band. ``u_llr``
is centred on the central band at the east halo.

The plan puts the SPI port under the north pads and the TAP and BIST
controller over the south pads. The flow sets no region for any unit, so
global placement decides, and it puts them in the central band or the middle
channel.

.. list-table::
   :header-rows: 1

   * - Space
     - Size, run ``b6``
     - Reason
   * - Macro halo (``MACRO_PLACE_HALO``)
     - 40 um
     - Keeps 30 um of rows (after the keep-out) between a macro and the
       core edge for logic near the pads.
   * - Between macros side by side or back to back
     - 80 um (two halos)
     - A routing channel on Metal2 to Metal4, which the macros block.
   * - Sample and FFT channels
     - 120 um
     - Two facing pin edges with their input and read registers, which sit
       at the macro pins with no logic in between.
   * - Central band
     - 902.18 um high
     - Front end, combiner, mapper, demapper, decoder and sequencer.
   * - Middle channel between the columns
     - 961.28 um wide
     - Vertical routes past the macros, and the logic of the channels.

Rows and keep-outs
------------------

The core has 540 rows of 5,438 sites (``CoreSite``, 0.48 x 3.78 um) in run
``b6``. ``flow/rows.tcl`` cuts the rows ``MACRO_KEEPOUT`` = 10 um short of
every macro, which leaves 1,058 row segments, and puts a placement blockage
over the same ring so that global placement stays out of it too. The 10 um
keep-out is room to reach the pins on the macro edge. Each 120 um channel
thus has 100 um of rows. The kit needs no tap cells.

The SRAM abstracts carry no antenna values, so the antenna check cannot see a
long wire into a macro pin. Before global routing ``flow/macro_diodes.tcl``
places a diode (``sg13g2_antennanp``) just outside the keep-out
beside every macro input pin, and one beside every gate that a macro drives.
After detailed routing and its antenna repair the flow fills the rows with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because the kit's decap cells
break rule M1.b. Fill ahead of the router left the antenna repair no free
sites (DPL-0036).

Routing layers and tracks
-------------------------

Signals and clocks route on Metal2 to Metal5 (``flow/layers.tcl``), and
Metal1 is used inside the cells and for pin access, so every signal stays
on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the power grid.
Signal tracks (``flow/tracks.tcl``) follow the cell grid on every signal
layer, 0.48 um across and 0.42 um up. TopMetal1 tracks are 2.28 um apart and
TopMetal2 tracks 4.0 um. The global router derates Metal2 by 65% and Metal3
by 50% because pin access crowds them, and Metal4 and Metal5 by 15%. Over
the macros only Metal5 is free, between the macro straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
   * - ``clk``
     - pad ``u_pad_clk``
     - Always-on registers, 50 clock gates (``sg13g2_slgcp_1``) with the
       trees behind them, the divider
       ``u_clk_div`` and the 24 macro clock pins (``A_CLK`` and
       ``A_BIST_CLK`` of every macro, ``B_CLK`` and ``B_BIST_CLK`` of
       ``u_llr``).
   * - ``adc_clk``
     - pad ``u_pad_adc_clk``
     - ADC capture registers and ``u_rst_adc``.
   * - ``clk_div4``
     - ``u_div4_mux/u_mux/X`` (``sg13g2_mux2_2``)
     - Pad ``u_pad_out_clk``, which forwards the tree as ``out_clk``. The
       output stage and the bus registers that drive the pads
       (``u_out.u_port``) are on ``clk``. In release 1.0 the stage
       registers and ``u_rst_out`` were on this tree.
   * - ``tck``
     - pad ``u_pad_tck``
     - TAP registers, including the falling-edge ``tdo`` register.

The implementation flow times the functional clocks with the test controls
free (``constraints/flow.sdc``). It holds the select of ``u_div4_mux`` at 0,
so the output tree is built behind the divider. In test mode the mux passes
``clk`` to the same tree, and the shift and capture modes time that path.
The kit's fanout limit of 8 binds the tree as well, and the tree builder
clusters at most 8 sinks within 60 um, with buffers at most 100 um apart.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The macro inputs hold about 1.05 ns (data) and 0.85 ns (address) at the slow
corner, against a register clock-to-output of about 0.3 ns. The macro clock
pins are therefore tapped about 1 ns ahead of the registers around them
(review finding R13). This removes most hold repair at the macro inputs, and
the read path gains the same 1 ns.

The flow does this in two steps. ``flow/cts_pre.tcl`` disconnects the macro
clock pins before the tree is built, so that the builder balances the
registers alone. ``flow/cts_post.tcl`` then gives each macro a buffer
(``sg13g2_buf_8``) of its own, placed at the mean position of the registers
on the macro's pins, and hangs it on the tree net whose slow-corner arrival
lies ``MACRO_CLOCK_ADVANCE`` = 1.0 ns plus the delay of the buffer and its
tap buffer (0.6 ns, estimate) ahead of the mean arrival at those registers. A net that already
drives eight pins is never chosen, and a near net wins over a far one by 0.5
ns per mm. The script prints the advance that it reaches for each macro, and
setup and hold repair follow on the built tree with a hold margin of 0.1 ns.
``scripts/check_final.py`` measures the advance on the routed design with
its extracted parasitics. In run ``b6`` it is 0.79 to 1.26 ns at the slow
corner and 0.33 to 0.59 ns at the fast corner, and the hold cells of the
whole design take 2.56% of the cell area (limit 8%). In run ``b9`` the
advance is 1.046 to 1.379 ns at the slow corner, 0.667 to 0.948 ns at the
typical corner and 0.464 to 0.705 ns at the fast corner.

The flow repairs hold with both corners loaded, where the divided clock takes
the slow latency up to its divider at the fast corner as well. The flow's
constraints therefore leave hold from ``clk`` into ``clk_div4`` alone, and
``flow/hold_fast.tcl`` repairs hold after the tree with the fast corner
alone, in the func, capture and shift modes one session each. In run ``b6``
it inserted 59 delay cells in func and 3 in capture.

Skew budget
~~~~~~~~~~~

The skew of a tree is the spread of insertion delay over its register clock
pins, counted from the clock's source (the pad, or the output of
``u_div4_mux`` for ``clk_div4``). The ``clk`` tree includes every register
behind the clock gates. Macro clock pins and the divider register that
drives ``u_div4_mux`` are left out, because they are tapped ahead of their
neighbours on purpose, and are reported with their own insertion. The two ``tdo`` registers on the falling edge of ``tck`` form a
group of their own, because a path between the two edges has half a period
of hold margin.

The budget comes from hold at the fast corner on the shortest
register-to-register path, a flop output wired straight to the data or scan
input of the next flop (a scan chain hop or a synchronizer stage). The
launching flop's clock-to-output is the only delay on such a path. The skew
that such a path can take is the largest at which hold repair needs at most
one delay cell (``sg13g2_dlygate4sd3_1``) on it, so that the repair stays
local and its area small. The kit's figures below are taken at 1.32 V and
-40 C with a clock slew of 0.019 ns (the smallest in the tables) and a load
of 4 fF. The hold time is the larger of the ``D`` and ``SCD`` values at the
launching flop's output slew.

.. list-table::
   :header-rows: 1

   * - Fast corner (ns)
     - ``sg13g2_sdfrbpq_1`` (``clk``, ``adc_clk``, ``clk_div4``)
     - ``sg13g2_dfrbpq_1`` (``tck``)
   * - Clock-to-output
     - 0.125
     - 0.111
   * - Clock-to-output with the early derate of 0.95
     - 0.119
     - 0.105
   * - Hold time
     - -0.094
     - -0.022
   * - Hold uncertainty
     - 0.050
     - 0.050
   * - Hold margin of a direct path
     - 0.163
     - 0.078
   * - One delay cell, 0.240 ns, with the early derate
     - 0.228
     - 0.228
   * - Derate on the separate clock paths
     - 0.015
     - 0.015
   * - Largest skew, with the late derate of 1.05
     - 0.358
     - 0.277
   * - Budget, rounded down
     - 0.350
     - 0.280

The derates apply only below the point where the launching and capturing
clock paths part, since the common path is credited back. Flops with a
direct connection are placed side by side and part in the last two stages of
the tree, about 0.15 ns each at the fast corner, which costs
0.05 x 0.30 = 0.015 ns.

A tree's skew grows with the delay of its buffers, which for
``sg13g2_buf_16`` is 1.4 times the fast-corner delay at the typical corner and
2.0 times at the slow corner. The budget is scaled by the same factors, so
that each corner reports against the same fast-corner hold limit. The slow
corner's own hold margin of a direct path is 0.47 ns (``sg13g2_sdfrbpq_1``)
and 0.25 ns (``sg13g2_dfrbpq_1``), so the fast corner binds. Setup does not
bind. The slow budget of 0.70 ns is 8% of the 8.42 ns left after the setup
uncertainty, setup repair runs on the built tree, and the read paths behind
the macros, which have the least room, gain the macro advance.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register clock pins (run ``b9``)
     - Budget, slow / typ / fast (ns)
     - Skew in run ``b9`` with the flow's SPEF, slow / typ / fast (ns)
   * - ``clk``
     - 10,752
     - 0.700 / 0.490 / 0.350
     - 1.832 / 1.313 / 1.028
   * - ``adc_clk``
     - 202
     - 0.700 / 0.490 / 0.350
     - 0.090 / 0.083 / 0.078
   * - ``clk_div4``
     - 16
     - 0.700 / 0.490 / 0.350
     - 0.006 / 0.006 / 0.008
   * - ``tck``
     - 73 rising, 2 falling
     - 0.560 / 0.390 / 0.280
     - 0.005 / 0.005 / 0.005 (falling 0.002 / 0.001 / 0.000)

A chain hop between a gated unit and an ungated register has less room. Its
clock paths part near the root, and the derate on about 1 ns of separate
path on each side costs about 0.10 ns at the fast corner, so it may need a
second delay cell within the budget. The sign-off hold check covers it.

``scripts/check_final.py`` runs ``scripts/clock_report.tcl`` on the routed
database at the slow, typical and fast corners, each in a session of its own
with only that corner's libraries, the func constraints and no derates. It
reads the flow's SPEF at every corner, or sign-off's SPEF of each corner
where ``--parasitics`` names their folder. Sign-off's files scale the wire
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, which
moves the ``clk`` skew of run ``b9`` from 1.832 to 1.899 ns (slow) and from
1.028 to 0.978 ns (fast). For each tree it prints the number of register
clock pins, the least, greatest and median insertion, and the skew, and for
the ``clk`` tree the same for each clock gate's branch. For each macro it
prints the clock arrival against the mean arrival of the registers at its
pins. The check fails where a skew exceeds its budget at any corner, where a
register clock pin has no arrival, and where a tree, a macro or a corner
gives no figures.

Run ``b9`` misses the ``clk`` budget at every corner. The tree builder built
one tree for the ungated registers (``core_clk_regs``, 18 to 19 buffers deep)
and hung the six clock gates on a short tree of their own, so at the slow
corner the ``u_cg_map`` branch arrives at 1.756 to 1.915 ns against a median
of 3.067 ns for the ungated registers. The ungated registers alone also spread
from 2.808 to 3.588 ns.

Gate balancing
~~~~~~~~~~~~~~

The ``clk`` tree carries 50 clock gates: the six unit gates ``u_cg_fe``,
``u_cg_fft``, ``u_cg_mmse``, ``u_cg_map``, ``u_cg_demap`` and
``u_cg_bcjr``, and the 44 bank gates of release 2.0 (the power chapter
lists them), which leave about 450 registers on the ungated tree. The
branches behind the gates hold from 9 to 2,775 registers, so their own
trees are 0.4 to 2.2 ns deep at the slow corner (run ``b16``, after the tree
step).

``flow/cts_post.tcl`` therefore moves each clock gate off the tree builder's
short tree. Each gate is fed through a tap buffer (``sg13g2_buf_8``,
``*_clock_tap``) beside the driver of an ungated tree net, a chain of
``sg13g2_buf_2`` (``*_clock_delay_<n>``) beside the gate, and a feed buffer
(``sg13g2_buf_8``, ``*_clock_buffer``) that drives the gate's clock pin. A
branch is judged by the middle of its earliest and latest register at the
slow corner, against the middle of the ungated registers, since the spread
of all registers is what the budget bounds. The first pass chooses each
gate's tap: the nearest ungated net with fewer than eight loads that is not
too late, where a net that needs a longer chain counts as farther by 600 um
for each ns of chain. Each later pass measures every branch first, then
corrects each chain by the measured error in steps of one buffer (about
0.12 ns at the slow corner), and finds a new tap where the chain would fall
below 0 or above 20 buffers. The 44 bank gates sit behind one or two levels
of their own, so most of them need the chain: the last levels of the ungated
tree, whose arrival would suit them, already drive eight loads.

The front end's gate ``u_cg_fe`` drives 2,775 registers through fifteen
levels, and its branch stays about 0.4 ns late from the earliest tap. When a
branch on a tap above the register tree's root stays late with no chain, the
script delays the ungated registers, and the taps below them, by a chain of
``sg13g2_buf_2`` (``core_clock_delay_<n>``) at the input of the register
tree's root buffer, and the other branches follow. Eight passes run on
placement estimates, and three more after the new buffers are legalised. On
run ``b17``'s placement (trial c8, runs/clock_2_0.rst) the chain at the root
is 4 buffers, every branch but ``u_cg_fe`` ends within 0.12 ns of the
reference, and the core skew is 0.585 ns at the slow corner (placement
estimate), set by the spread inside the ``u_cg_fe`` branch and among the
ungated registers as the builder made them.

Three repairs of the builder's tree come before the gates. A clock net with
more than eight loads is split over new buffers of the driver's size, eight
loads or fewer each (the builder drove 16 buffers from the root of the
``tck`` tree and of ``u_work0``'s read branch in run ``b17``). A buffer that
drives registers alone moves to the centre of its registers when it stands
more than 40 um from it, with the builder's dummy loads on its net (in run
``b17`` the leaf buffers of the ``u_spec0`` and ``u_spec1`` banks stood
160 um from their registers, across the macro, and 31 clock pins were over
150 ps at the typical corner). A register more than 100 um from the driver
of its net gets a buffer of its own beside it.

Every feed buffer that the script adds, for a gate, the divider or a macro,
reaches its tree net through a second buffer (``*_clock_tap``) placed beside
the net's driver, so that the tree net carries a short stub and the long wire
hangs on the project's own buffer. Hung straight on the tree, the four macro
feeds on one second-level net of run ``b11`` gave it 0.44 pF, and every
register below that net arrived up to 0.6 ns late, which formed the late end
of the core tree. On the tree of run
``b9``, with placement parasitics, the branch medians moved from 2.38 to
3.45 ns to 3.49 to 3.71 ns against 3.70 ns for the ungated registers.

Output tree
~~~~~~~~~~~

No register runs on ``clk_div4``. Its tree is the divider register
``u_clk_div.count_q[1]``, the test clock mux and the ``out_clk`` pad, and
the divider register stays on the leaf of the ``clk`` tree where the tree
builder puts it. The output stage and the bus registers are ordinary
``clk`` registers and count in the ``clk`` skew. Release 1.0 ran the stage
on ``clk_div4`` and hung the divider, through a buffer of its own, where
the stage met the median of the ungated registers (run ``b11``: the stage
had arrived 1.9 ns after the core registers with the divider on a leaf);
release 1.1 moved the stage onto ``clk`` by an ECO on that layout.

Routed balancing
~~~~~~~~~~~~~~~~

The balancing in the tree step works on placement estimates, whose wires run
straight. Routed, the tree nets beside the north macros go round them, and
in run ``b12`` the wrapper registers of ``u_work1`` and ``u_spec1`` arrived
up to 0.7 ns after the core median at the slow corner, while the ``u_cg_fft``
branch arrived 0.3 ns ahead of it. The gate, leaf and tap changes in the
tree step did not reach the budget (runs/back_end_5.rst, runs/back_end_6.rst).

``flow/clock_balance.tcl`` therefore balances the ``clk`` tree once more on
the routed database, with the extracted wires of the slow corner and no
derates, before the routed repair. It places a window of
``CLOCK_BALANCE_WINDOW`` = 0.5 ns where it leaves the fewest register clock
pins outside. The fast corner's spread is about 0.56 times the slow
corner's, so 0.5 ns at the slow corner lies under both budgets. Going down
the tree from the pad, a buffer whose registers all fit in the window, less
0.06 ns at each side, is moved as a whole. Otherwise the buffers below it
are examined. A moved buffer is fed through a tap buffer (``sg13g2_buf_8``,
``*_balance_tap``) beside the driver of a tree net in the same clock domain
(ungated, or behind the same clock gate), followed by a chain of
``sg13g2_buf_2`` where the tap alone would bring the registers in early. A
feed tap that already drives a chain, such as the tree step's gate and macro
feeds, lengthens or shortens its chain instead. Each pass measures both
delays on its own extraction: the tap's delay with its wire is fitted over
the taps that drive one pin directly, and a chain buffer's delay is the
median over the chains. A net with eight loads is never chosen, and neither
is a net driven by one of the project's feed taps, feed buffers or chain
buffers, since an 8 fF tap input on a ``sg13g2_buf_2`` link delays the whole
branch behind it. A move whose best net and chain miss by more than 0.1 ns
is left out. A subtree that holds the divider's or the mux's feed is never
moved, so the output stage keeps its place. Where the registers at a
macro's pins move by more than 0.1 ns on average against the macro's clock,
the macro's feed moves with them, so that the advance holds. The changed
nets are routed again incrementally. The step runs three times, each time on
a new extraction, and a pass leaves the database alone when every subtree
lies inside.

On the routed database of ``b12`` the first pass moved seven subtrees and
six macro feeds, and detailed routing ended with no violation. The skew fell
from 1.108 to 0.474 ns at the slow corner and from 0.621 to 0.266 ns at the
fast corner, the macro advance stayed at 0.97 to 1.34 ns (slow), and setup
went from +0.04 to -0.10 ns before the routed repair (runs/back_end_7.rst).
In run ``b14``, built with the step, the first pass moved twelve subtrees
and macro feeds and the second found none outside the window. Sign-off's
extraction gives a ``clk`` skew of 0.410 / 0.343 / 0.298 ns at the slow,
typical and fast corners, within every budget.

Release 2.0's gated branches end in chains of ``sg13g2_buf_2`` from the tree
step. In run ``r20``, whose passes the release run ``r21`` repeated line
for line, the first pass found the core registers at
2.446 to 3.574 ns and changed 13 chains and 13 taps, the second 1 chain and
3 taps, and the third 4 chains and 1 tap. The sign-off extraction then gives
a ``clk`` skew of 0.626 / 0.409 / 0.287 ns at the slow, typical and fast
corners (runs/release_2_0.rst).

The routed repair that follows (``flow/eco_route.tcl``, two passes on new
extractions) buffers the macro pins over their limits, runs
``repair_design`` and setup and hold repair, and then gives every data pin
still over 2.0 ns of slew at the slow corner (the kit's limit is 2.507 ns) a
``sg13g2_buf_4`` beside the driver of its net, which then drives the wire.
In run ``b17`` ``repair_design`` left two flops of ``u_spec1`` at 2.75 ns,
each driven by an ``sg13g2_o21ai_1`` 422 um away on the other side of the
macro.

Clock-pin slew
~~~~~~~~~~~~~~

Sign-off holds every register, latch, clock gate and macro clock pin to
150 ps of slew at the typical corner. The tree step gives a register more
than 100 um from its leaf buffer a buffer of its own, but it measures the
distance before legalization, which can still move a leaf buffer out of a
macro's blockage. In run ``r23`` the four registers of one ``u_spec1``
leaf buffer lay on both sides of the macro, and their centre fell inside
it, 85 um from ``din_q[31]``. Legalization put the buffer at the macro's
south edge, 150 um from that register, whose clock pin then read
154.91 ps.

``flow/clock_slew.tcl`` therefore runs on the routed database after the
routed repair, with its own extraction at nominal resistance and
capacitance and the typical Liberty. Each clock pin over 135 ps that lies
more than 40 um from its driver gets an ``sg13g2_buf_8``
(``clock_slew_buffer*``) beside it, which takes every load of the net
within 20 um, and the changed nets are routed again incrementally. The
15 ps of margin cover the difference between the flow's extraction and
sign-off's and the effect of the reroute. On the routed database of
``r23`` the stage buffered ``din_q[31]`` alone, and the worst clock pin
after it read 131.7 ps (the ``u_spec0`` read registers, which stand beside
their leaf buffer).

Gate feeds after the routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balancing passes hang a subtree only on a tree net of its own clock
domain, so a gate whose registers are late as a whole stays late when no net
behind it arrives early enough. ``flow/gate_feed.tcl`` runs after the
clock-pin slew stage, on its own extraction at the slow corner with no
derates. It finds the earliest register of the core clock and a window of
the slow budget less 0.06 ns (0.64 ns) from it. A gate whose latest register
lies after the window, and whose own registers fit in it, gets its feed
moved: the feed's chain is shortened and its tap buffer is moved to the
ungated tree net (a buffer drives it, fewer than eight loads, no feed or
chain net) whose arrival, with the tap's delay and wire at 0.157 ns/mm and
0.136 ns per chain buffer, brings the gate's latest register inside; a late
estimate counts three times an early one. The changed nets are routed again
incrementally, and one more pass of the routed repair (``flow/eco_route.tcl``)
on a new extraction repairs the setup and hold paths that the new feed wire
slows. In run ``r26`` the stage moved the feed of the ``u_spec1`` request
gate to ``clknet_1_1_1_core_clk_regs``, 1,041 um away, and removed its one
chain buffer; the gate's registers moved by about -0.34 ns, and sign-off's
extraction gives a ``clk`` skew of 0.661 / 0.439 / 0.314 ns at the slow,
typical and fast corners (runs/release_2_2.rst).

Scan
----

Every flop outside the TAP and the spare groups is a scan flop, in six
chains of equal length (within 2%). Chain k starts at ``adc_data[k]`` and
ends at the kit buffer ``u_scan_out<k>``, which the test mux
``u_scan_mux<k>`` passes to ``out_data[0]`` to ``out_data[3]``,
``out_valid`` and ``out_start`` (k = 0 to 5). The TAP's flops stay out of the chains.

``flow/scan_swap.tcl`` runs after the floorplan and replaces every
``sg13g2_dfrbp*`` outside the TAP by its scan twin (``sg13g2_sdfrbp*``),
with ``SCE`` on the ``scan_en`` pad. ``flow/scan_stitch.tcl`` runs after
global placement. It sorts the scan flops from south to north and cuts them
into six bands of equal count, so chain 0 lies in the south band and chain 5
in the north. Each chain snakes west to east through its band in columns of
40 um, going up one column and down the next. Within a column the flops of
the current clock tree come first, so that a chain changes tree as seldom as
placement allows.

A chain that passes between the core, ADC and output trees gets a lockup
latch (``sg13g2_dllrq_1``, reset tied off) clocked by the launching flop's
clock, transparent while that clock is low. A chain never ends on the first
stage of a synchronizer, and such a stage never stands before a lockup
latch, since it may feed only its second stage. The stitch writes each chain in order to
``results/scan/chain<k>.txt`` and the test pin map to
``results/scan/pins.txt``. ``scripts/check_floorplan.py`` traces the chains
back from the scan outputs and checks the balance and the lockup latches.
Since release 1.1 no register is on the output tree, so a chain changes
tree only between the core and ADC trees. Release 1.0 had eight more lockup
latches in chain 2, between the core and output trees.

Run ``b6`` stitched six chains of 1,628 to 1,629 flops (9,770 in all) with
40 lockup latches (28, 8, 4, 0, 0 and 0), so a load takes about 65 us at the
25 MHz shift clock. ``scripts/check_final.py`` traces them again on the
routed database, and ``scripts/scan_sim.py`` shifts through every chain on
the final netlist.

Spare cells
-----------

The die carries spare cells for metal-only revisions, in groups of 13 that
a revision can wire into the logic by changing metal and vias alone. Every
group holds the cells below, at drive 1.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instances
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_<n>_nand2_0``, ``spare_<n>_nand2_1``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_<n>_nor2_0``, ``spare_<n>_nor2_1``
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_<n>_inv_0``, ``spare_<n>_inv_1``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_<n>_a21oi_0``
   * - ``sg13g2_xor2_1``
     - 1
     - ``spare_<n>_xor2_0``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_<n>_mux2_0``
   * - ``sg13g2_buf_1``
     - 1
     - ``spare_<n>_buf_0``
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``spare_<n>_flop_0``
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - ``spare_<n>_tiehi_0``, ``spare_<n>_tielo_0``

Every spare input is tied to its own group's tie cells. The flop's
``RESET_B`` is on ``spare_<n>_high``, and every other input, the flop's
``CLK`` and ``D`` included, is on ``spare_<n>_low``. Outputs are left open.
The spare flop is therefore on no clock tree and in no scan chain. Every
spare cell and both tie nets of a group are dont_touch, so repair, resizing
and buffering leave them alone, and the flag stays in the database.

``flow/spares.tcl`` places the groups after global placement, in the same
step and ahead of the scan stitch, so they are in
``results/3_3_place_gp.odb``. A group is two abutted rows (the flop, the
multiplexer and the XOR gate, then the other gates and the ties) on the
rows and sites, locked, so that detailed placement and the legalization
after each repair work around it. The groups come from three rules.

- Grid. The core width and height are divided into the whole number of
  steps nearest to 200 um, with a group at the centre of each grid cell. A
  grid point on a macro is dropped. A point in a keep-out, or in the halo
  along a macro's pin edge, where the registers at the macro pins sit,
  moves to the nearest free place. The halo on a macro's other edges holds
  ordinary rows, and groups may stand there.
- Channels. Every gap narrower than one grid step between facing macro
  edges gets groups on its centre line, at most 200 um apart, because a
  grid row can miss it. These are the two sample channels, the two FFT
  channels and the two gaps between ``u_chest*`` and ``u_spec*``. A grid
  point within half a step of a channel group is dropped.
- Reach. A logic cell that is still farther than half the grid cell's
  diagonal from every group gets a group at the free place nearest to it,
  the farthest cell first. These land in the strips between the macros and
  the core edge and beside the pin-edge halos.

The reach limit is 150 um in a straight line from the centre of a logic
cell (any cell but a spare, fill, tap, pad or macro) to the centre of the
nearest group. A 200 um grid leaves 141 um at the centre of a grid cell,
and the steps that divide the core are a few um longer.
``scripts/check_floorplan.py`` measures it on the placed database and fails
above 150 um, with fewer than 100 groups, with a group that lacks one of its
13 cells, and with a spare input off its own group's ties, a spare output
on a net, or a spare without the dont_touch flag.

The spares are left out by name (``spare_*``) wherever the flow walks the
flops: the scan stitch, the chain rule and chain trace of
``scripts/check_floorplan.py``, the chain definitions read by
``scripts/scan_sim.py``, the gate after global placement
(``flow/check_place.tcl``, which would count the tied clock pins as
unclocked registers) and the clock report of ``scripts/check_final.py``.
The utilization estimate of ``scripts/check_floorplan.py`` counts the
spares as placed, without ``CELL_AREA_GROWTH``, and counts the tie cells
that the floorplan step adds after sizing the core as covered by the
growth, like the buffers of timing-driven placement.

Run ``h_spare`` is the flow through detailed placement on the release 2.0
RTL of commit 39a701e with the clock gating work then in progress.

.. list-table::
   :header-rows: 1

   * - Quantity, run ``h_spare``
     - After global placement (``3_3_place_gp.odb``)
     - After detailed placement (``3_place.odb``)
   * - Grid
     - 13 x 10 steps of 202.9 x 206.4 um
     -
   * - Groups
     - 126: 80 on the grid, 24 in channels, 22 for reach
     - 126, none moved
   * - Spare cells added
     - 1,638 (19,661 um2, 1.4% of the other cells)
     - 1,638, all locked and dont_touch
   * - Largest distance from a logic cell to a group
     - 144.7 um
     - 147.4 um
   * - Utilization, cells and macros over the core
     - 49.5% without the spares, 49.9% with them
     - 49.6% without the spares, 50.0% with them
   * - Utilization estimate of ``scripts/check_floorplan.py``
     - 52.8% without the spares, 53.2% with them
     -
   * - Version ties
     - beside ``spare_090``, 83 to 104 um from their loads
     - not moved

The grid and the channels give 104 groups, near the planned 100. The 22
reach groups serve the strips between the macros and the core edge and the
cells in the pin-edge halos, which the grid and channel groups leave more
than 145 um away.

Revision ties
~~~~~~~~~~~~~

The four version bits of the IDCODE (bits 31:28) come from four
``sg13g2_tielo`` cells in the wrapper ``rtl/version_tie.sv``, which the TAP
instantiates as ``u_version``. The netlist keeps them as
``u_core.u_tap.u_version.u_bit0`` to ``u_bit3`` (bits 28 to 31). Release
2.0 reads version 0. ``flow/floorplan.tcl`` marks the four cells
dont_touch before the floorplan step's ``repair_tie_fanout``, which would
otherwise replace each by a copy named after its load.

``flow/spares.tcl`` places the four ties in a row beside the tie-high of
the group nearest their loads and locks them. A metal-only revision sets a
version bit to 1 by moving the load pin from the bit's own net
(``u_core.u_tap.u_version.version[k]``) to that group's
``spare_<n>_high``, one connection per bit. ``scripts/check_floorplan.py``
checks that the four ties are ``sg13g2_tielo``, dont_touch and within
20 um of a spare tie-high. Note that ``global_connect`` skips dont_touch
cells, so the script joins the supplies of the spares and the ties first
and sets the flag afterwards.
