Release 2.1: metal-only revision 1
==================================

Release 2.1 is the first metal-only revision of release 2.0 (commit
ce6cd2b, run ``r21``). The base layers of release 2.0 stay as they were
taped out, and only metal and via masks are made again. The revision makes
two changes, both through the spare groups and revision ties that release
2.0 placed.

* The IDCODE reads version 1 (0x17E51001). The load of version bit 28 moves
  from its tie-low ``u_core.u_tap.u_version.u_bit0`` to the tie-high of the
  spare group beside it. Bits 31:29 stay on their tie-lows, and the SPI
  ``CHIP_ID`` register stays 0x7E51.
* The five event counters (``BLOCKS``, ``OVERRUNS``, ``SYNC_ERRORS``,
  ``ADC_TIMEOUTS``, ``WINDOW_ERRORS``) count an event in the cycle whose
  closing edge applies ``CONTROL.CLEAR``. In release 2.0 the clear won and
  such an event was lost. A clear in the core cycle of an event, or one
  cycle before it, now leaves the counter at 1, and a clear one cycle after
  it leaves 0.

The files here build release 2.1 at commit cc5ba92, whose ``make signoff``
rebuilds release 2.0's database, checks it against run ``r21``'s digests and
builds the revision on a copy of it. The project's RTL and bench now hold the
two changes themselves, and release 2.2 is a new layout of every layer, so
the patches no longer apply to the current tree and nothing in this folder
is part of the build or of CI.
The bench patch's clears are timed by event cycles recorded from release
2.0's RTL by its ``tb/record_clears.py``. The bench opens them from the
project's root, so ``tests/cases/counter_clear/edges.txt`` is kept there, as
the recorded latencies are.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The clear branch of ``spi_counter`` loads ``{15'b0, event_pulse}``,
       and ``version_tie`` drives bit 0 from a tie-high. The interface
       specification and the system specification describe release 2.1.
   * - ``bench.patch``
     - The bench expects the new IDCODE and places a clear at three offsets
       around an event of each counter. The control unit tests follow, with
       a unit test of ``spi_counter`` for a clear and an event in the same
       cycle on a wrapping and a saturated counter.
   * - ``design_json.py``
     - Design description of the patched copy, with paths from the
       project's root.
   * - ``base.sha256``
     - Digests of run ``r21``'s final netlist and DEF.
   * - ``revision.tcl``
     - Finds the counters' bit-0 flops, their next-state nets, the clear
       and event nets, the nearest spare groups and the version tie, writes
       the plan and makes the connections.
   * - ``route_nets.py``
     - Routes only the changed nets in a scratch session and splices their
       wiring into the patched database.
   * - ``fill_revision.py``
     - Puts release 2.0's Activ and GatPoly fill back into the revision's
       GDS after metal fill is drawn again.
   * - ``endpoint_timing.tcl``
     - Setup and hold slack at the counters' bit-0 flops on a final
       database with the sign-off's parasitics, for the run record.
   * - ``revision_png.py``
     - Picture of the routed nets over the cells around them.

Change on the netlist
---------------------

The count's clock gate already opens on ``clear``, so only the next state of
bit 0 changes. It becomes the old next state OR (``clear`` AND
``event_pulse``), since the old next state, NOR(``count[0]``, ``clear``), is
0 while ``clear`` is high. Each counter takes one of three forms from a
spare group.

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
     - Connections
   * - ``mux``
     - MUX2
     - A0 old next state, A1 event, S clear
   * - ``aoi``
     - AOI21, inverter
     - A1 clear, A2 event, B1 old next state, then the inverter
   * - ``nand``
     - two NAND2, inverter
     - NAND(clear, event) and the inverted old next state into the second
       NAND2

One group serves three counters with these forms, so the script assigns the
five counters over the two groups nearest to their bit-0 flops, choosing the
assignment with the least estimated wire. The event is taken from the flop of
the event pulse, which the script checks reaches the counter's clock gate.
The clear strobe reaches the counters through a tree of 13 buffered copies,
some of them at the fanout limit of 8, so each spare cell takes the nearest
copy with room for one more load. No changed net may end above that limit.

The load of version bit 28 moves to the tie-high net of the group beside the
version ties. The tie-low ``u_bit0`` then ties the nearest spare input of
that group that was on the group's own tie-low, so that no cell is left
without a connection.

Build
-----

``make rev-final`` runs these steps in ``build/teq_chip_rev1``.

#. ``rev-base`` checks the rebuilt base's ``6_final.v`` and ``6_final.def``
   against ``base.sha256`` and stops when either differs.
#. ``revision.tcl`` connects the spare cells on a copy of the final
   database, writes its plan into ``logs/6_revision_connect.log`` and the
   changed nets into ``results/revision_nets.txt``.
#. ``route_nets.py`` writes the patched database's DEF, reads it in a
   scratch session, holds every other net as special wiring, routes the
   listed nets with Metal2 to Metal5 and copies their wiring into the
   patched database as ``5_route.odb``. When the router ends with a
   violation against a held net, that net is freed and the run starts again
   with it on the list. The script fails on a violation, an antenna miss, an
   open pin, a route on TopMetal1 or TopMetal2, or any other net, cell or
   supply shape that differs from the patched database or from release
   2.0's.
#. The flow's finish and GDS steps run on it.
#. ``flow/fill_density.py`` draws fill on the revision's GDS,
   ``fill_revision.py`` puts back release 2.0's base-layer fill, and
   ``scripts/gds_layers.py`` compares the result with release 2.0's filled
   GDS layer by layer. It fails if a layer other than Metal1 to Metal5 and
   Via1 to Via4 differs.

No cell is added, removed, moved or resized, and none of the flow's repair
steps runs. A timing or electrical miss on the revision would be mended with
metal alone, by another spare cell or a different route.

Sign-off
--------

``signoff/teq_chip_rev1.toml`` reads the patched copy's bench, constraints
and crossings, and compares the revision with release 2.0's final database
under ``[frozen]``. Its goals hold the cells added, removed, moved and
resized at 0, the nets rerouted at the count of the plan and of the held
nets that the routing script freed (31), and the power at 65.8 mW.
Equivalence runs against the patched RTL synthesized on its own
(``rev-synth``). ``make signoff`` signs off release 2.0 and release 2.1 side
by side, and ``make handoff`` writes both releases' views.
