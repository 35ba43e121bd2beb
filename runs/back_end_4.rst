Second routed pass
==================

Runs ``b7`` to ``b9`` were built from a clean build folder on 8 threads.
Run ``b7`` repeated run ``b6`` from the same files and gave the same
sign-off slack to the picosecond (-1.5256 ns, 164 endpoints, TNS -90.73 ns),
so the flow repeats at a pinned thread count. From synthesis to the final
GDS it took 60 minutes.

Causes found on ``b7``
----------------------

Timing was read on the routed database in OpenROAD sessions of their own,
one mode and corner each, and in the sign-off run of ``b7``.

.. list-table::
   :header-rows: 1

   * - Path group (func, slow)
     - Endpoints
     - Worst (ns)
     - Cause
   * - ``u_mbist.wen_q`` to ``A_BIST_BM`` of every macro
     - 57
     - -0.84 (nominal RC)
     - one register behind a chain of about twenty minimum buffers, against
       a macro setup time of 0.70 ns and the macro clock advance
   * - ``u_seq_mux`` port selects to ``u_work1.addr_q``, ``din_q``
     - 10
     - -0.88 (nominal RC), -1.53 (sign-off)
     - three delay cells from the hold repair after global routing, one
       driving 0.41 pF of wire (2.40 ns)
   * - clock pins of ``u_spec0`` data registers
     - 3
     - 433 ps slew at typical
     - register left on an upper tree net 435 um from its buffer

The delay cells on the port-select paths were added by the repair that ORFS
runs after global routing, with both corners loaded and the global-route
estimate. That repair inserted 1,030 delay cells in ``b7``. On the routed
database the hold slack through the three cells on the worst path was
+0.65 to +1.35 ns at the fast corner in func, capture and shift, so they
were not needed there.

Changes
-------

* RTL (ee263a1): the BIST mask pins are tied high. Every BIST write covers
  the whole word and the macros ignore the mask on reads.
* Synthesis (56f3acf): register arrays are mapped per element before
  ``synth`` and every flop is kept, so that each RTL register keeps a flop
  of its own name. This adds 1,212 flops and 5.8% of cell area, and lets
  the ``rtl`` check prove every register and macro input on a trial
  floorplan.
* Flow (660c88b, 7639535): the repair after global routing mends setup
  only, and hold stays with the fast-corner stage after the tree. Register
  clock pins more than 200 um from their tree buffer get a buffer of their
  own after the tree (28 in ``b9``). The fast hold stage repairs the output
  bus against a receiver hold of 0.3 ns.
* Constraints: in capture the chain ends are bounded by one shift period,
  since the tester strobes them before the first shift edge.

A setup and slew repair on the routed database was tried on a copy of
``b7`` (OpenRCX with the kit's rules at maximum RC, resizing and buffering,
incremental global and detailed routing). Its timing model agreed with
sign-off (-1.52 ns, TNS -90.78 ns before repair) and the repair reached
-0.14 ns in its own view. The router could not read back its own access to
off-grid macro and pad pins (``DRT-1010``, non-orthogonal wire), and once
those nets were rerouted as well its first pass ended with 660,000
violations, so the stage was stopped and is not part of the flow.

Run ``b8`` (RTL ee263a1, older synthesis and flow)
--------------------------------------------------

Run ``b8`` took only the RTL change and the output hold margin. Its
sign-off run shows the mask-pin paths gone and a new worst path:

.. code-block:: text

   setup/func/slow   -3.5284 ns  u_spec1.rdata[12] to u_mbist.mismatch_q[5], 2 of 21860 endpoints
   output_hold/func/fast  -0.18698 ns  out_data[2], 6 of 7 endpoints
   slew/func/typ     319.54 ps  u_spec0.din_q[21]/CLK, 1 of 9905 pins
   capacitance/func/slow  591.6 fF  u_fft.din1_q[30]/Q (limit 300 fF)

On the BIST compare path a ``nand4_1`` drives 146 fF and a ``nor4_2``
195 fF of routed wire (2.78 and 2.53 ns). The repair after global routing
had not listed this endpoint among its 118 violations, so the routed wires
differ from the global-route estimate by far more than the usual margin.
The output hold path has no delay cell, because the fast hold stage saw
more than 0.4 ns of slack on it with placement parasitics. The pad's
falling output is 0.46 ns faster than the rising ``out_clk``, which the
estimate does not separate.

Run ``b9`` (7639535, density fill 6a93c03)
------------------------------------------

Run ``b9`` took every change above. Synthesis gave 80,577 cells without
ABC buffers (``b8``: 78,140), and the floorplan script sized the core to
2,652.00 x 2,075.22 um. The tree step buffered 28 register clock pins that
sat more than 200 um from their tree buffer. Global routing had no
overflow, and its setup-only repair ended at +0.001 ns in the flow's view.
Detailed routing ended with 0 violations. The router's antenna repair ran
all five rounds, its own count ending at one net, and the final
``check_antennas`` found 0 pin and 0 net violations. From the tree to the
final GDS the flow took 78 minutes, and the density fill
of the final GDS 3 min 28 s.

.. code-block:: text

   fill: Activ 1.207 mm2, GatPoly 1.324 mm2, Metal1 1.659, Metal2 2.598,
         Metal3 1.895, Metal4 2.614, Metal5 2.772 mm2

Timing read in OpenROAD sessions of their own with the flow's extracted
parasitics (``6_final.spef``, nominal RC), func mode, one corner each:

.. code-block:: text

   slow  worst slack max -0.16   scan_lockup_1_12/Q to u_adc.u_capture.hold_data[*]/SCD, 1 endpoint
   fast  worst slack min -0.39   u_work0.addr_q[0]/D
         out_data[2] -0.15, out_data[3] -0.15, out_data[1] -0.12, out_valid -0.12, out_data[0] -0.06
   typ   worst slack min -0.35   u_work0.addr_q[0]/D; register clock pins over 150 ps: 0

Setup now misses at one scan hop alone, which the func constraints time at
the core period. Hold got worse. Without the repair after global routing,
the registers in front of ``u_work0`` miss by up to 0.39 ns at the fast
corner, which the fast hold stage did not see with placement wires. The core
clock's insertion at the slow corner now spreads from 1.76 to 3.59 ns
(``b6``: 1.76 to 3.18 ns), and the buffers at far clock pins add to the late
end. Which of the two causes governs the new hold misses was not measured.

Project checks on ``b9`` (``scripts/check_final.py``,
``scripts/check_tm2.py``):

.. code-block:: text

   UTILIZATION: PASS 52.4% (53 +- 2%)
   CORE_ASPECT: PASS 1.278 (1.3 at most)
   SCAN_BALANCE: PASS 1828 to 1829 flops, 0.05% (2% at most)
   SCAN_TRACE: PASS 6 chains, 10970 of 10970 scan flops, 48 lockup latches
   HOLD_BUFFERS: PASS 1623 cells, 26503 um2, 1.62% of cell area (under 8%)
   TM2_SPACING: PASS 0 violations, worst 5.000 um

The sign-off run on this database is recorded in ``signoff.rst``.

Next steps
----------

* Hold after routing: bring back hold repair after global routing for
  ``clk`` paths at the fast corner alone, or a routed hold repair, and keep
  the far clock-pin buffers off hold-critical registers.
* Routed repair: the routed setup repair reached -0.14 ns on ``b7`` in its
  own view, and needs an incremental route that keeps the off-grid pin
  access of untouched nets.
* Output hold: launch the bus on a path matched to the ``out_clk`` pad, or
  delay cells at the pad inputs, judged with routed parasitics.
