Release 2.1 revision
====================

Release 2.1 is a metal-only revision of release 2.0 (eco/README.rst). Runs
``v1`` and ``v3`` built it on a copy of the files of release 2.0's run
``r21`` (final database, netlist, DEF, filled GDS and scan definitions) with
the Makefile's revision targets. ``v1`` was signed off with ``--record``,
which wrote the revision's rows of ``runs/signoff.csv``, and its two
failures changed the connection script for ``v3``. The release run builds
release 2.0 again from a clean clone and the revision on it.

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
clear inputs lead back through buffers to one strobe, ``_129007_``. The two
groups nearest to the five flops are ``spare_074`` (30 um from their centre)
and ``spare_084`` (175 um). The plan with the least estimated wire, each
connection measured from the spare pin to the net's nearest pin:

.. list-table::
   :header-rows: 1

   * - Counter
     - Group and form
     - Clear
     - Event
     - Estimated wire (um)
   * - ``BLOCKS``
     - ``spare_084`` AOI21 and inverter
     - ``net28900``
     - ``u_core.u_seq.ev_block_done``
     - 560.0
   * - ``OVERRUNS``
     - ``spare_074`` MUX2
     - ``net28898``
     - ``u_core.u_seq.ev_overrun``
     - 322.0
   * - ``SYNC_ERRORS``
     - ``spare_084`` two NAND2 and inverter
     - ``net28900``
     - ``u_core.u_samp.sync_error``
     - 630.8
   * - ``ADC_TIMEOUTS``
     - ``spare_074`` AOI21 and inverter
     - ``net28902``
     - ``u_core.u_samp.adc_timeout``
     - 215.3
   * - ``WINDOW_ERRORS``
     - ``spare_074`` two NAND2 and inverter
     - ``net28896``
     - ``u_core.u_fe.window_error``
     - 407.0

.. code-block:: text

   revision:   version bit 28 load _280759_/B from u_core.u_tap.u_version.version\[0\] to spare_083_high, 67.1 um from its nearest pin, tie-high 2.6 um from u_bit0
   revision:   u_core.u_tap.u_version.version\[0\] removed with its wire, u_bit0 left open as the spare outputs are
   revision: 28 nets to route, 1 removed, 11 spare cells used

Routing
-------

``eco/route_nets.py`` held 103,373 nets (1,463,802 shapes) as special
wiring and routed the 28 nets. The router ended with one Metal2 spacing
violation between ``revision1_window_errors_next`` and ``net35871``, the
scan enable of the window-error counter's flops, beside that counter's
bit-0 flop, which it could not mend while ``net35871`` was held. The script
freed ``net35871`` and started again with 29 nets, which routed with no
violation and no antenna miss (7 min a pass on 8 threads, 15 min in all).
Every other net, the components, pins, special nets and blockages were equal
to the patched database and to release 2.0's.

.. code-block:: text

   net                                    pins  length (um)  vias  layers
   _129088_                                  2         41.0     4  Metal1 Metal2 Metal3
   _129213_                                  2         48.0     6  Metal1 Metal2 Metal3 Metal4
   _129332_                                  2        147.5     8  Metal1 Metal2 Metal3
   _129450_                                  2         85.0     6  Metal1 Metal2 Metal3
   _130108_                                  2        130.4     8  Metal1 Metal2 Metal3 Metal4
   net28896                                  7         85.5    15  Metal1 Metal2 Metal3
   net28898                                  8        116.7    19  Metal1 Metal2 Metal3 Metal4
   net28900                                 11        218.4    30  Metal1 Metal2 Metal3
   net28902                                  7        121.1    18  Metal1 Metal2 Metal3 Metal4
   revision1_adc_timeouts_next               2         54.2     6  Metal1 Metal2 Metal3
   revision1_adc_timeouts_next_n             2          4.5     4  Metal1 Metal2 Metal3
   revision1_blocks_next                     2        129.6     8  Metal1 Metal2 Metal3 Metal4
   revision1_blocks_next_n                   2          5.0     2  Metal1 Metal2
   revision1_overruns_next                   2         86.0     8  Metal1 Metal2 Metal3 Metal4
   revision1_sync_errors_clear_event_n       2          5.8     2  Metal1 Metal2
   revision1_sync_errors_next                2        134.0     4  Metal1 Metal2 Metal3
   revision1_sync_errors_old_n               2          8.4     4  Metal1 Metal2 Metal3
   revision1_window_errors_clear_event_n     2          3.2     4  Metal1 Metal2 Metal3
   revision1_window_errors_next              2         30.2     4  Metal1 Metal2 Metal3
   revision1_window_errors_old_n             2          8.5     4  Metal1 Metal2 Metal3
   spare_074_low                            10         32.1    15  Metal1 Metal2 Metal3
   spare_083_high                            3         99.1    11  Metal1 Metal2 Metal3 Metal4
   spare_084_low                            13         38.7    21  Metal1 Metal2 Metal3
   u_core.u_fe.window_error                  4        334.4    11  Metal1 Metal2 Metal3 Metal4
   u_core.u_samp.adc_timeout                 4        337.1    15  Metal1 Metal2 Metal3 Metal4
   u_core.u_samp.sync_error                  4        260.3    11  Metal1 Metal2 Metal3 Metal4
   u_core.u_seq.ev_block_done                4        205.3    10  Metal1 Metal2 Metal3
   u_core.u_seq.ev_overrun                   4        163.6    13  Metal1 Metal2 Metal3 Metal4
   net35871                                  9        138.6    26  Metal1 Metal2 Metal3

.. image:: revision_2_1.png
   :width: 500
   :alt: routed nets of release 2.1

The picture shows the 31 nets of run ``v3`` (runs/README.rst): spare groups
``spare_074`` at the left and ``spare_084`` at the right of the counters'
bit-0 flops, the event nets from the front end and the sample unit below,
and ``spare_083`` with the version ties at the bottom right.

Fill and masks
--------------

``flow/fill_density.py`` drew the revision's fill, and ``eco/fill_revision.py``
found its Activ and GatPoly fill equal to release 2.0's (6,804 and 6,441
shapes, none in one file only) before it put release 2.0's shapes back. The
layer comparison with release 2.0's filled GDS found these layers
different, all of them metal or via:

.. code-block:: text

   Metal1.drawing       8/0     16064063  16064073   2688757.847   2688757.850      0.090  differs
   Metal2.drawing       10/0     7318815   7318947   1328377.294   1328423.161    171.315  differs
   Metal2.filler        10/22     132447    132443   2557145.644   2557076.068    311.512  differs
   Via1.drawing         19/0     5595135   5595145     73584.558     73584.920      1.166  differs
   Via2.drawing         29/0     3194555   3194615     64834.568     64836.734      7.437  differs
   Metal3.drawing       30/0     3008139   3008287   2845056.462   2845316.352    391.407  differs
   Metal3.filler        30/22     107486    107473   1830265.097   1829967.146    587.473  differs
   Via3.drawing         49/0     1856686   1856702     47607.684     47608.262      1.155  differs
   Metal4.drawing       50/0      316058    316087   2662876.077   2662987.754    140.417  differs
   Metal4.filler        50/22     141402    141416   2556771.005   2556540.401    280.122  differs
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

Sign-off of ``v1``
------------------

The sign-off command passed 28 checks and failed two. Every project check
passed: skew 0.626 / 0.409 / 0.287 ns on the core tree, the scan shift on
six chains, MBIST pass and fail, the reset run and TM2.bR. The power checks
first failed on both netlists with ``missing clear figures``, because the
patched copy then lacked the recorded clear cycles, which were not yet
committed. Run again with the file in place, they passed 218 of 218 on
both netlists, with 12 of 12 runs ending BENCH PASS.

.. code-block:: text

   FAIL  electrical   31 of 46 items passed, 1371 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place28901/X 10 (at most 8)
   PASS  slack        105 of 105 items passed, 1376 s
   PASS  power        4 of 4 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  lvs          27 of 27 items passed, 2187 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL teq_chip_rev1 (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record

* ``place28901`` drove eight loads already, and the plan gave it the clears
  of ``BLOCKS`` and ``SYNC_ERRORS``. The script now takes, for each spare
  cell, the nearest of the strobe's 13 buffered copies that has room for one
  more load, and fails if any changed net ends above eight.
* With its only load moved, ``u_bit0`` was left with no connection, and the
  frozen check counted a cell with no connection as removed, although
  placement and base layers showed no change. The tie-low now ties the
  nearest low spare input of its group (``spare_083_xor2_0/B``) in place of
  the group's tie-low, so the version net stays, with one load.
