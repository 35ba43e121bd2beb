Release 2.1 revision
====================

Release 2.1 is a metal-only revision of release 2.0 (eco/README.rst). Runs
``v1`` and ``v3`` built it with the Makefile's revision targets on a copy of
the files of release 2.0's run ``r21`` (final database, netlist, DEF, filled
GDS and scan definitions). ``v1`` at 20cca33 was signed off with
``--record``, which wrote the revision's rows of ``runs/signoff.csv``, and
its two failures changed the connection script. ``v3`` at cc5ba92 is the
revision that the release commit builds. The release run ``r22`` built
release 2.0 again from a clean clone and the revision on it, with the same
plan, the same routing and a final netlist and DEF equal to ``v3``'s byte
for byte (runs/release_2_1.rst).

Base
----

``rev-base`` compares the base's final netlist and DEF with the digests of
run ``r21`` in ``eco/base.sha256``. On a copy of ``r21``'s files with one
comment line added to the DEF it stopped before any change:

.. code-block:: text

   6_final.v: OK
   6_final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   revision: the rebuilt base differs from release 2.0 (run r21), so no revision is built on it
   make: *** [Makefile:198: build/t1bad_rev/logs/base.checked] Error 1

Plan
----

``eco/revision.tcl`` found each counter's bit-0 flop by name, its D pin's
driver (NOR2 of ``count[0]`` and a buffer of the clear strobe), and the
event flop, whose output it traced to the counter's clock gate. The five
clear inputs lead back through buffers to one strobe, ``_129007_``, with 13
buffered copies, three of them at the fanout limit of 8. The two groups
nearest to the five flops are ``spare_074`` (30 um from their centre) and
``spare_084`` (175 um). The plan of ``v3`` with the least estimated wire,
each connection measured from the spare pin to the net's nearest pin:

.. list-table::
   :header-rows: 1

   * - Counter
     - Group and form
     - Clear copy
     - Event
     - Estimated wire (um)
   * - ``BLOCKS``
     - ``spare_084`` AOI21 and inverter
     - ``net28899``
     - ``u_core.u_seq.ev_block_done``
     - 559.6
   * - ``OVERRUNS``
     - ``spare_074`` MUX2
     - ``net28895``
     - ``u_core.u_seq.ev_overrun``
     - 299.2
   * - ``SYNC_ERRORS``
     - ``spare_084`` two NAND2 and inverter
     - ``net28899``
     - ``u_core.u_samp.sync_error``
     - 630.4
   * - ``ADC_TIMEOUTS``
     - ``spare_074`` AOI21 and inverter
     - ``net28896``
     - ``u_core.u_samp.adc_timeout``
     - 214.2
   * - ``WINDOW_ERRORS``
     - ``spare_074`` two NAND2 and inverter
     - ``net28896``
     - ``u_core.u_fe.window_error``
     - 407.0

.. code-block:: text

   revision:   version bit 28 load _280759_/B from u_core.u_tap.u_version.version\[0\] to spare_083_high, 67.1 um from its nearest pin, tie-high 2.6 um from u_bit0
   revision:   spare_083_xor2_0/B from spare_083_low to u_bit0's u_core.u_tap.u_version.version\[0\], 6.2 um from u_bit0
   revision: 29 nets to route, 0 removed, 11 spare cells used

Routing
-------

``eco/route_nets.py`` held 103,373 nets (1,463,770 shapes) as special
wiring and routed the 29 nets. The router ended its first pass with two
Metal2 violations against ``net35851`` and ``net35871``, the scan enables
of the counters' flops beside the bit-0 flops, which it cannot mend while
they are held. The script freed both and started again with 31 nets, which
routed with no violation and no antenna miss (14 and 9 min on 8 threads,
with a second build on the machine). Every other net, the components, pins,
special nets and blockages were equal to the patched database and to
release 2.0's.

.. code-block:: text

   net                                    pins  length (um)  vias  layers
   _129088_                                  2         41.0     4  Metal1 Metal2 Metal3
   _129213_                                  2         52.2    10  Metal1 Metal2 Metal3 Metal4
   _129332_                                  2        146.6    10  Metal1 Metal2 Metal3
   _129450_                                  2         85.8     6  Metal1 Metal2 Metal3
   _130108_                                  2        131.3     6  Metal1 Metal2 Metal3 Metal4
   net28895                                  9        120.8    28  Metal1 Metal2 Metal3 Metal4
   net28896                                  8        101.5    20  Metal1 Metal2 Metal3
   net28899                                  8        184.1    22  Metal1 Metal2 Metal3 Metal4
   revision1_adc_timeouts_next               2         54.6     6  Metal1 Metal2 Metal3 Metal4
   revision1_adc_timeouts_next_n             2          4.5     4  Metal1 Metal2 Metal3
   revision1_blocks_next                     2        135.5     8  Metal1 Metal2 Metal3
   revision1_blocks_next_n                   2          4.1     4  Metal1 Metal2 Metal3
   revision1_overruns_next                   2         95.6     6  Metal1 Metal2 Metal3
   revision1_sync_errors_clear_event_n       2          3.6     4  Metal1 Metal2 Metal3
   revision1_sync_errors_next                2        134.0     4  Metal1 Metal2 Metal3
   revision1_sync_errors_old_n               2          8.4     4  Metal1 Metal2 Metal3
   revision1_window_errors_clear_event_n     2          3.2     4  Metal1 Metal2 Metal3
   revision1_window_errors_next              2         30.2     4  Metal1 Metal2 Metal3
   revision1_window_errors_old_n             2          8.5     4  Metal1 Metal2 Metal3
   spare_074_low                            10         33.6    16  Metal1 Metal2 Metal3
   spare_083_high                            3         98.8    11  Metal1 Metal2 Metal3 Metal4
   spare_083_low                            21         42.4    37  Metal1 Metal2 Metal3
   spare_084_low                            13         38.9    19  Metal1 Metal2 Metal3
   u_core.u_fe.window_error                  4        338.8    12  Metal1 Metal2 Metal3
   u_core.u_samp.adc_timeout                 4        337.1    15  Metal1 Metal2 Metal3 Metal4
   u_core.u_samp.sync_error                  4        260.3    11  Metal1 Metal2 Metal3 Metal4
   u_core.u_seq.ev_block_done                4        205.3    10  Metal1 Metal2 Metal3
   u_core.u_seq.ev_overrun                   4        164.4    13  Metal1 Metal2 Metal3 Metal4
   u_core.u_tap.u_version.version\[0\]       2          6.0     2  Metal1 Metal2
   net35851                                  9         99.5    20  Metal1 Metal2 Metal3
   net35871                                  9        138.6    26  Metal1 Metal2 Metal3

.. image:: revision_2_1.png
   :width: 500
   :alt: routed nets of release 2.1

The picture shows these nets (runs/README.rst): spare groups ``spare_074``
at the left and ``spare_084`` at the right of the counters' bit-0 flops, the
event nets from the front end and the sample unit below, and ``spare_083``
with the version ties at the bottom right.

Fill and masks
--------------

``flow/fill_density.py`` drew the revision's fill, and ``eco/fill_revision.py``
found its Activ and GatPoly fill equal to release 2.0's (6,804 and 6,441
shapes, none in one file only) before it put release 2.0's shapes back. The
layer comparison with release 2.0's filled GDS found these layers
different, all of them metal or via. Metal5 and Via4 differ because the
clear copy ``net28895`` had a Metal5 segment in release 2.0 and was routed
again below it.

.. code-block:: text

   Metal1.drawing       8/0     16064063  16064074   2688757.847   2688757.825      0.057  differs
   Metal2.drawing       10/0     7318815   7318979   1328377.294   1328460.818    206.831  differs
   Metal2.filler        10/22     132447    132440   2557145.644   2557018.012    388.997  differs
   Via1.drawing         19/0     5595135   5595146     73584.558     73584.956      1.255  differs
   Via2.drawing         29/0     3194555   3194632     64834.568     64837.348      7.704  differs
   Metal3.drawing       30/0     3008139   3008317   2845056.462   2845329.424    397.341  differs
   Metal3.filler        30/22     107486    107470   1830265.097   1830034.354    535.034  differs
   Via3.drawing         49/0     1856686   1856702     47607.684     47608.262      1.227  differs
   Metal4.drawing       50/0      316058    316082   2662876.077   2662942.637     99.680  differs
   Metal4.filler        50/22     141402    141425   2556771.005   2556614.424    216.627  differs
   Via4.drawing         66/0      879177    879175     34052.604     34052.531      0.072  differs
   Metal5.drawing       67/0       86953     86950   2398059.711   2398057.349      2.362  differs
   Metal5.filler        67/22     143638    143638   2696823.887   2696825.393      1.506  differs
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Timing before and after
-----------------------

The worst slack of every mode and corner is the same as release 2.0's
(setup +0.469 ns at the slow corner, hold +0.094 ns at the fast corner), since
no changed path is near it. At the five bit-0 flops, ``eco/endpoint_timing.tcl``
on the final databases and the sign-off's parasitics of ``r21`` and ``v3``
(``func`` mode) gives:

.. list-table::
   :header-rows: 1

   * - Counter
     - Setup, slow (ns), ``r21``
     - Setup, slow (ns), ``v3``
     - Hold, fast (ns), ``r21``
     - Hold, fast (ns), ``v3``
   * - ``BLOCKS``
     - +2.569
     - +1.959
     - +0.250
     - +0.342
   * - ``OVERRUNS``
     - +3.012
     - +2.511
     - +0.234
     - +0.350
   * - ``SYNC_ERRORS``
     - +2.572
     - +1.928
     - +0.239
     - +0.327
   * - ``ADC_TIMEOUTS``
     - +3.309
     - +3.007
     - +0.259
     - +0.335
   * - ``WINDOW_ERRORS``
     - +3.350
     - +2.970
     - +0.234
     - +0.320

The spare cell adds its delay to the next state, which costs up to 0.64 ns
of setup and adds 0.08 to 0.12 ns of hold slack.

Sign-off of ``v3``
------------------

``make signoff-rev`` on ``v3`` gave **SIGNOFF PASS teq_chip_rev1: 31
passed** (rebuilt, levels and faults not applicable; without ``--release``),
and every project check passed. The record passed 22 of 22 against ``v1``'s
rows.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 357 s
   PASS  electrical   46 of 46 items passed, 1688 s
   PASS  slack        105 of 105 items passed, 1696 s
   PASS  lvs          27 of 27 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 2021 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS teq_chip_rev1: 31 passed; not applicable: rebuilt, levels, faults
   UTILIZATION: PASS 52.5% (53 +- 2%)
   HOLD_BUFFERS: PASS 3259 cells, 53218 um2, 3.30% of cell area (under 8%)
   CLOCK_SKEW clk slow: PASS skew 0.626 ns, 10769 registers, insertion 2.811 to 3.437 ns, median 3.112 ns (budget 0.700 ns)
   scan_shift: PASS 6 of 6 chains, 10972 flops (every chain shifts its 512-bit pattern through exactly its listed length)
   mbist: PASS 11 of 11 macros pass clean, u_chest1 run flags u_chest1; u_llr run flags u_llr (11 of 11 clean, each faulted macro alone)
   reset_x: PASS 0 of 16 control signals unknown (0, sampled every 1 ns from 1000 to 3000 ns after a 1100 ns rst_n pulse)
   TM2_SPACING: PASS 0 violations, worst 5.000 um (TM2.bR: 5 um beside lines wider than 5 um over runs above 50 um)
   power_checks: PASS 218 of 218 properties hold on netlist .../devrev3/results/6_final.v, 12 of 12 runs BENCH PASS

The frozen figures: 0 cells added, removed, moved and resized, and 31 nets
rerouted. Power is 45.27 mW, IR drop 0.36% (4.27 mV).

Run ``v1`` and what failed
--------------------------

``v1`` routed 28 nets and one freed net, removed the version net, and
signed off with 28 checks passing. Every project check passed. The power
checks first failed on both netlists with ``missing clear figures``,
because the patched copy then lacked the recorded clear cycles, which were
not yet committed. Run again with the file in place, they passed 218 of 218
on both netlists, with 12 of 12 runs ending BENCH PASS.

.. code-block:: text

   FAIL  electrical   31 of 46 items passed, 1371 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place28901/X 10 (at most 8)
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL teq_chip_rev1 (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record

* ``place28901`` drove eight loads already, and the plan gave it the clears
  of ``BLOCKS`` and ``SYNC_ERRORS``. The script now takes, for each spare
  cell, the nearest buffered copy of the strobe with room for one more
  load, and fails if any changed net ends above eight.
* With its only load moved, ``u_bit0`` was left with no connection, and the
  frozen check counted a cell with no connection as removed, although
  placement and base layers showed no change. The tie-low now ties the
  nearest low spare input of its group (``spare_083_xor2_0/B``) in place of
  the group's tie-low, so the version net stays, with one load.
