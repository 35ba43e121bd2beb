First routed chip
=================

Run ``b6`` took the RTL of e842952 (FFT operand register, registered port
selects) with the flow scripts and constraints of 0ece6a8 from synthesis to
the final GDS with seal ring, in ``build/teq_chip``. Synthesis, floorplan and
I/O placement are those of run ``b5``, which used the same files. Against
run ``b4`` (same RTL, the older flow) it adds timing-driven global placement,
timing repair over every violating endpoint, the fast-corner hold stage
after the tree, fill after detailed routing and the synchronizer rule in the
scan stitch.

Why these changes
-----------------

In ``b4`` the worst paths after the tree ended in 0.12 to 0.18 pF of wire
between a unit's last gate and its output register, which sat near the
macro wrapper it feeds (-1.26 ns, TNS -70 ns in func at the slow corner,
one corner loaded). With timing-driven placement and repair over every
endpoint, ``b5`` closed setup after the tree in the flow's view (+0.13 ns).

The flow's hold repair after global routing stalled in ``b3`` and ``b4`` on
the paths from ``clk`` into the ``clk_div4`` output stage (worst -0.79 and
-1.15 ns, unchanged over 25 minutes), because with both corners loaded the
divided clock takes the slow latency at the fast corner. The fast corner
alone showed 18 real misses in func (-0.54 ns) and 2 in capture
(-0.16 ns). ``flow/hold_fast.tcl`` now repairs them after the tree:

.. code-block:: text

   hold func: before repair      worst slack min -0.54   tns min -5.51
   [INFO RSZ-0032] Inserted 59 hold buffers.
   hold func: after repair       worst slack min 0.10
   hold capture: before repair   worst slack min -0.16
   [INFO RSZ-0032] Inserted 3 hold buffers.

In ``b4`` the router's antenna repair found no free site for 40 diodes,
because fill had gone in ahead of the router (``DPL-0036`` after 22 minutes
of detailed routing), so fill now follows detailed routing. The crossings
check on ``b4`` after the tree found a reset synchronizer's first stage
followed by a lockup latch in its chain, which the stitch now avoids.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Global placement with scan stitching
     - 6 chains of 1,628 to 1,629 flops, 40 lockup latches
     - 7 min 40 s
   * - Clock tree and repair
     - setup +0.11 ns, hold +0.10 ns (flow's view, both corners)
     -
   * - Global route
     - no overflow (15.9% of the resources), 240 setup endpoints repaired
       to 0.000 ns in the router's estimate
     - 15 min
   * - Detailed route
     - 23,236 violations in the first pass, 0 at the end; 0 antenna
       violations after repair; 663,639 vias
     - 30 min
   * - Final
     - utilization 52.5%, aspect 1.279, hold cells 2.56% of cell area,
       TM2.bR 0 violations, seal ring merged
     -

Timing read in an OpenROAD session of its own with the flow's extracted
parasitics (``6_final.spef``, one RC set), func mode, one corner each:

.. code-block:: text

   slow   worst slack max -1.04   tns max -41.18
   fast   worst slack min -0.12   (out_valid, out_data[0] against out_clk)

Two causes lead the setup list. The BIST controller's write enable drives
the mask pins of all eleven macros (``A_BIST_BM``) through a tree of 25
mostly minimum-size buffers (-1.04 ns at ``u_spec0``). On the path from the
decoder's port select into ``u_work1``'s address register, hold repair left
three delay cells, one of which drives 0.41 pF of wire (2.40 ns, slew
2.57 ns). The global-route estimate had shown neither, because the cells
were sized against its shorter wires. Both call for an ECO on the routed
database (resizing and buffering at the slow corner, hold at the fast
corner) and, for the mask pins, a look at whether they can be tied, since
every BIST write sets every mask bit.

The sign-off run on this database is recorded in ``signoff.rst``.
