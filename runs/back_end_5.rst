Closure pass
============

Runs ``b10`` and ``b11`` were built from a clean build folder on 8 threads,
each from a clean checkout of its commit.

Run ``b10`` (92db8d3)
---------------------

Run ``b10`` took four changes against run ``b9``, each aimed at a class of
misses in the sign-off of ``b9``.

* Output stage (RTL d7782c6, changed after freeze on the output hold report
  of ``b9``): the bus registers run on ``clk`` and take each nibble one core
  cycle after ``out_clk`` rises, with a multicycle from them to the output
  ports. The bench's receiver fails any bus change outside 0.5 to 1.5 core
  periods after the latest rising edge of ``out_clk``.
* Constraints: ``clk`` to ``adc_clk`` is bounded as a crossing. No functional
  path runs that way, only chain hops from core-tree lockup latches into the
  scan data pins of ADC registers. The tri-state pads see 8 pF.
* Clock tree: each unit clock gate is fed by a buffer of its own, hung on
  the ungated tree where its registers' median arrival meets that of the
  ungated registers (``flow/cts_post.tcl``).
* Repair: global routing repairs hold again, with slew and capacitance
  margins of 30% and 20%.

The first start of ``b10`` stopped at the macro step of the floorplan:

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 79 STA-0562

Scan insertion replaces the bus registers, so the SDC that the flow wrote
after it had lost the exception's ``-from`` list. The multicycle now names
the functional inputs of the output muxes (92db8d3), which no pass replaces.
Read with ideal clocks at the fast corner on the new netlist, setup launches
three core periods ahead of the ``out_clk`` edge and hold one core period
after the edge before (+10.29 ns).

The gates' branches, with placement parasitics at the slow corner, before
and after the balancing in the tree step of ``b10``:

.. code-block:: text

   cts: pass 1 gate u_core.u_cg_map.u_icg   gated median 2.31 ns against 3.50 ns
   cts: pass 1 gate u_core.u_cg_demap.u_icg gated median 2.54 ns against 3.50 ns
   cts: gate u_core.u_cg_bcjr.u_icg  gated median 3.37 ns, ungated median 3.56 ns
   cts: gate u_core.u_cg_demap.u_icg gated median 3.34 ns, ungated median 3.56 ns
   cts: gate u_core.u_cg_fe.u_icg    gated median 3.44 ns, ungated median 3.56 ns
   cts: gate u_core.u_cg_fft.u_icg   gated median 3.29 ns, ungated median 3.56 ns
   cts: gate u_core.u_cg_map.u_icg   gated median 3.50 ns, ungated median 3.56 ns
   cts: gate u_core.u_cg_mmse.u_icg  gated median 3.39 ns, ungated median 3.56 ns

A second way to narrow the tree was tried on the database of the tree step
and not adopted: every leaf buffer whose registers lay more than 0.12 ns off
the median of all core registers was hung on another net of its own tree.
It moved 265 and then 79 leaf buffers and widened the spread from 3.15 to
4.14 ns to 2.93 to 5.35 ns, since each move slowed the other loads of the
net it joined and the new input wires were not in the estimate.

Synthesis gave the same size as before, and the floorplan script sized the
core to 2,653.92 x 2,075.22 um (die 3,414.24 x 2,838.78 um, 9.69 mm2). The
tree step balanced the gates, tapped the macros 0.85 to 1.15 ns ahead of
their registers and buffered 31 far clock pins; its hold repair inserted
1,494 cells and the fast hold stage 66 more. Global routing repaired 152 slew,
112 fanout and 64 capacitance misses and 833 hold endpoints (142 cells), and
ended with setup at -0.093 ns on one endpoint in the flow's view. Detailed
routing ended with 0 violations.

``make signoff`` at 92db8d3:

.. code-block:: text

   FAIL  slack        101 of 107 items passed
         fail setup/func/slow_1p08V_125C: -0.98738 ns, u_core.u_seq_mux.spec_fft_q/Q to
              u_core.u_spec0.din_q[14]/D; 20 of 24254 endpoints miss, by 6.024 ns in all
         fail setup/capture/slow_1p08V_125C: -1.0157 ns, u_core.u_out.u_stage.active/Q to
              u_core.u_out.u_stage.out_data[3]/D; 24 of 24247 endpoints miss
         fail pending/hold/*/*: nothing fails under the pending row
         fail pending/output_hold/*/*: nothing fails under the pending row
   OPEN  electrical   26 of 46 items passed
         fail slew/func/slow_1p08V_125C: 31 pins over; worst _307386_/C1 3.951 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 41 pins over; worst place33026/X 597.7 fF (at most 300)

Hold, output hold and the scan hop into ``u_adc.u_capture`` now pass in every
mode and at every corner, and crossings, clocks, sdc, constrained and
exceptions pass with the new constraints.

The worst setup path in func carries three delay cells from the repair after
global routing (0.68, 0.73 and 1.12 ns at the slow corner) behind a select
flop that drives 0.19 pF through nine ``sg13g2_buf_1``. With the flow's
extraction it misses by 0.56 ns, and the global-route view had it above
zero. The capture misses lie in the output stage, which the flow times only
behind the divider (34.7 ns), while the capture mode runs it from ``clk``.

The slew and capacitance misses are routed detours. ``place33026`` at
(2,371, 1,731) drives two gates at (2,386, 2,235), 500 um away, through
0.59 pF of wire, about 3 mm. Its global-route guide already spans 864 x
698 um around the east macro column, so the detour stood after global
routing's own repair had run, which the flow does not repeat after its last
incremental route.

Routed repair stage
-------------------

The routed repair of run ``b7`` had stopped in the detailed router
(``DRT-1010``, then 660,705 violations). Its cause was found on copies of
``b9`` with 4 threads. OpenRCX, run in the router's session, encodes every
wire of the database anew: the routed ``b9`` held 1,466,493 paths and
169,226 min-area patches, and after ``extract_parasitics`` 103,368 paths and
no patches. At the router's access stubs, which carry an extension at the
off-grid macro and pad pins, the new encoding turns into the extended point
(1,919 such turns on 1,777 nets), and the router reads each as one diagonal
segment. Every other net lost its patches, which matches the 0th pass of
``b7``'s attempt (216,031 Metal2 min-area and 237,595 Metal3 short
violations).

.. code-block:: text

   control_rcx   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(441.36, 612.99)
                 end=(441.6, 613.2), layer Metal2 on net net6391
   control_plain [INFO DRT-0199]   Number of violations = 101.

The pins are off the tracks for good. The SRAM signal pins are 0.26 um
squares on Metal2 at a pitch of 11.24 um (23 x 0.48 + 0.20) on the
single-port macros and 17.68 um on ``u_llr``, so no x origin puts more than
13 of a macro's 344 pins on a Metal2 track. A y origin 0.29 um above a
multiple of 0.42 um (R0) puts the pin row on a Metal3 track, and pad moves of
at most 6 um put the five north and south pads that miss a Metal2 track on
one. Both were checked on a floorplan of ``b9`` (pins with no track through
them 644 to 0 on the macros and 5 to 0 on the pads) and left out of the
flow, since the x offsets and the router's stubs stay and the repair does
not need them.

``flow/eco_extract.tcl`` extracts ``5_route.odb`` with the flow's rules
(``RCX_RULES``, the same file as the kit's OpenRCX rules) at 1.12 and 0.88
times nominal and never writes the database. The extraction and the
legalization that moves only new and resized cells are shared with the
capture stage in ``flow/repair_procs.tcl`` (from the commit after a033946).
``flow/eco_route.tcl`` reads those files with the func constraints, removes
the fill, opens an incremental global route, repairs slew and capacitance,
setup and hold, legalizes with every unchanged cell locked, destroys the
wires of each net on a changed cell or with changed pins, closes the global
route, routes, repairs antennas and places fill. On a copy of ``b9``:

.. code-block:: text

   [INFO RSZ-0038] Inserted 216 buffers in 300 nets.
   [INFO RSZ-0032] Inserted 423 hold buffers.
   eco: 655 cells added, resized or moved, 1316 nets routed again
   [INFO DRT-0199]   Number of violations = 3112.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Func, flow's extraction, one corner per session
     - ``b9``
     - ``b9`` after the repair
   * - Setup, slow (ns)
     - -0.26
     - -0.26 (the scan hop, bounded as a crossing since)
   * - Hold, slow / fast (ns)
     - -0.33 / -0.33
     - +0.23 / +0.02
   * - Slew / capacitance misses, slow
     - 103 / 70
     - 49 / 16

The repair took 36 minutes on 4 threads, 9 of them in detailed routing. Five
macro pins got a slower edge (``u_samp_b0`` ``A_ADDR[5]`` from 0.98 to
1.69 ns against 0.60 ns), probably because the hold cells went in after the
slew repair. Hold at ``clk_div4`` and ``out_clk`` is left to the fast hold
stage, since with both corners loaded those paths read -5.5 ns where
sign-off reads -0.16 ns. Only the func constraints are read. The stage runs
in ``make route`` from commit 7fcf76d on.

Run ``b11`` (2be8c71, repair stage 7fcf76d)
-------------------------------------------

Run ``b11`` took the capture-mode setup stage (``flow/setup_capture.tcl``),
a setup margin of 0.2 ns for the repair after the tree and after global
routing, and four balancing passes with a tolerance of 0.05 ns. The flow ran
from a clean build folder at 2be8c71 through detailed routing. Its make was
then stopped as the finish step began, the work tree was moved to 7fcf76d,
which adds only the routed repair stage to the Makefile, and ``make final``
went on from the routed database with that stage. The sign-off ran at
4af6fea, which differs from 7fcf76d in the run records and the pending list.

The extra balancing passes chose the same taps as the first two, so the
gates' branches ended as in ``b10`` (3.29 to 3.50 ns against 3.56 ns with
placement parasitics). The capture stage read +0.33 ns before any repair,
since the setup margin of the tree step had already sped up the output
stage. Global routing's setup repair ended at +0.110 ns (``b10``: -0.093 ns),
and its hold repair again inserted 142 cells.

The routed repair took 24 minutes on 8 threads, 2 of them in extraction.

.. code-block:: text

   eco: before repair
   worst slack max -0.79
   tns max -13.31
   eco: before repair, slew violations 33, capacitance violations 47
   [INFO RSZ-0036] Found 77 capacitance violations.
   [INFO RSZ-0038] Inserted 53 buffers in 140 nets.
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: 117 cells added, resized or moved, 258 nets routed again
   [INFO DRT-0199]   Number of violations = 1283.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: after repair
   worst slack max 0.09
   worst slack min -0.01
   eco: after repair, slew violations 22, capacitance violations 18

The figures before and after the repair are the stage's own, with its
extraction at 1.12 times nominal for setup and 0.88 times for hold and both
corners loaded in one session.

``make signoff`` on ``b11`` ended with ``SIGNOFF OPEN teq_chip (not signed
off): 26 passed; open: slack, electrical, record`` (signoff.rst). Against
run ``b10``:

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner unless named
     - ``b10``
     - ``b11``
   * - Setup, func, mbist, jtag
     - -0.987 ns, 20 endpoints
     - met
   * - Setup, capture
     - -1.016 ns, 24 endpoints
     - -0.930 ns, 4 endpoints
   * - Hold, fast corner
     - met
     - -0.041 ns, 1 endpoint
   * - Output hold, fast corner
     - +7.87 ns (flow's extraction)
     - met
   * - Slew / capacitance pins
     - 31 / 41
     - 12 / 9, all at macro pins
   * - Core clock skew (``check_final.py``, slow / typ / fast)
     - 1.309 / 0.902 / 0.669 ns
     - 1.328 / 0.916 / 0.680 ns
   * - Hold cells
     - 2,900, 2.85% of cell area
     - 2,931, 2.87%

The capture misses remain because the capture stage judged placement wires,
where the output stage read +0.33 ns, and the routed repair reads the func
constraints only. The hold miss is a path from the fe gate's branch, whose
registers arrive 0.49 ns ahead of the ungated register at the fast corner;
the repair's session, with both corners loaded, read it at -0.01 ns. The
electrical misses sit at macro pins: ``u_llr`` address inputs driven over
long wires, and ``u_spec0`` data outputs whose read registers lie up to
90 fF of wire away.

The core clock skew stays over its budget after three attempts: the gate
balancing of ``b10`` (1.83 ns to 1.31 ns at the slow corner), the leaf
balancing trial on ``b10``, which made it worse, and the tighter gate passes
of ``b11``, which chose the same taps. After routing the gated branches'
medians lie at 2.66 to 3.24 ns against 3.18 ns for the ungated registers,
which themselves spread from 2.81 to 3.83 ns, the late end at the wrapper
registers beside the north macros. The balancing works on placement
estimates, which put the ungated tree about 0.5 ns closer to the gated
branches than routing does.

Next steps: a routed repair pass in the capture mode and at the macro pins
(the repair script reads one mode), balancing the gates on the routed or
global-route clock wires, and moving the wrapper registers' leaf buffers
into the north channels.

The shared procedures were checked after the refactor. The new
``eco_extract.tcl`` wrote SPEF files identical, apart from their headers, to
the old script's on the routed database of ``b11``. The capture stage on a
copy of ``b10``'s tree database read -0.89 ns before and +0.27 ns after its
repair, as before, and legalized cleanly. ``eco_route.tcl`` ran end to end on
a copy of ``b11``'s repaired database, a second pass that is not part of
``b11``: 20 cells changed, 40 nets routed again, 0 router and antenna
violations, and in its own view setup +0.09 ns, hold +0.10 ns, 12 slew and
18 capacitance misses.
