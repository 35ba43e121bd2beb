Integration notes
=================

Honeyguide-TEQ is delivered as a complete padded die, one flat level named
``teq_chip``, with its own pad ring, core supply ring and grid. The chip team
places it as a hard block, bonds the 61 pads and connects the board as the
interface specification states. Nothing inside the pad ring is meant to be
changed at integration.

Hand-off
--------

``make handoff`` builds the views from a clean checkout with the installed
tools into ``build/teq_chip/handoff`` (``scripts/handoff.sh``), with
``MANIFEST.txt`` listing each file and its size. ``make signoff`` builds the
same layout and runs the sign-off and the project's checks. The state below
is that of run ``b6`` (runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS with metal fill and seal ring
     - ``teq_chip.gds``
     - the flow's finish stage (metal fill from the kit's ``fill.json``),
       with the kit's seal ring PCell merged
   * - Gate netlist
     - ``teq_chip.v``
     - OpenROAD, from the final database
   * - Parasitics per corner
     - ``teq_chip_slow.spef``, ``teq_chip_typ.spef``, ``teq_chip_fast.spef``
     - OpenRCX with the kit's rules, which hold one RC set, so the three
       files are equal
   * - LEF abstract and Liberty per corner
     - ``teq_chip.lef``, ``teq_chip_slow.lib``, ``teq_chip_typ.lib``,
       ``teq_chip_fast.lib``
     - OpenROAD, one session per corner
   * - Constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``,
       ``mbist.sdc``, ``jtag.sdc`` and the files they source
     - by hand, one file per mode
   * - Scan chain definitions and test pin map
     - ``scan/chain0.txt`` to ``chain5.txt``, ``test_pins.txt``
     - ``flow/scan_stitch.tcl`` after global placement
   * - TAP instruction table
     - the TAP section of the interface specification
     - by hand
   * - Scan shift and memory BIST simulation on the final netlist
     - ``BUILD/netsim/scan_shift``, ``BUILD/netsim/mbist``
     - ``scripts/scan_sim.py``, ``scripts/mbist_sim.py``

The Liberty views give the output bus (``out_data``, ``out_valid``,
``out_start``), which is launched by the internal ``clk_div4``, and
``scan_en`` no timing arcs, and they relate ``out_clk`` to itself. The
output bus must be timed at integration with the SDC files, against
``out_clk``.

Note that ``6_final.sdc`` is the implementation flow's own constraint file
(``constraints/flow.sdc``), which times the functional clocks with the test
controls free so that shift paths get hold repair too. It is not a mode of
the chip. Timing at integration uses the mode files above.

Board
-----

Every requirement on the board is given once in the interface
specification, and this section only points to it.

.. list-table::
   :header-rows: 1

   * - Subject
     - Where
   * - Ports, edges, pad cells and functions
     - interface specification, Ports
   * - Clock frequencies (``clk`` 115.2 MHz, ``adc_clk`` 7.68 MHz, ``tck``
       10 MHz at most, ``spi_sclk`` 10 MHz at most) and port budgets
     - interface specification, Ports and Pad timing
   * - Output load (10 pF) and input transitions
     - interface specification, Board conditions
   * - ``rst_n`` and ``trst_n``, their minimum low times and releases
     - interface specification, Resets
   * - SPI frame and timing
     - interface specification, SPI port
   * - Forwarded output clock and the receiver's setup and hold
     - interface specification, Output interface

The outputs use ``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadTriOut16mA``
cells. ``spi_miso`` and ``tdo`` are driven only while their enable is high
and float otherwise. ``trst_n`` may be tied
high, because ``rst_n`` also clears the TAP's test-control register.

Test access
-----------

The tester enters scan over the TAP. It shifts TEST_MODE (instruction 0x8)
with the data bit at 1, and from that update holds ``rst_n`` high for the
whole scan session, since ``rst_n`` clears the test-control register. In test
mode the reset synchronizers pass ``rst_n`` through, the output stage runs
on ``clk`` and the east pads carry the chain outputs. ``scan_en`` high
shifts, low captures. Both ``clk`` and ``adc_clk`` are driven by the tester
at 25 MHz in phase while shifting, and ``scan_en`` changes at least 20 ns
before the next rising edge of both.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Band
   * - 0
     - ``adc_data[0]``
     - ``out_data[0]``
     - southmost sixth of the flops
   * - 1
     - ``adc_data[1]``
     - ``out_data[1]``
     - second sixth from the south
   * - 2
     - ``adc_data[2]``
     - ``out_data[2]``
     - third sixth from the south
   * - 3
     - ``adc_data[3]``
     - ``out_data[3]``
     - fourth sixth from the south
   * - 4
     - ``adc_data[4]``
     - ``out_valid``
     - fifth sixth from the south
   * - 5
     - ``adc_data[5]``
     - ``out_start``
     - northmost sixth of the flops

The order of the flops and lockup latches in each chain is the one written
to ``scan/chain<k>.txt`` by the build that made the GDS. The chains change
with every placement, so they must be taken from the same build as the GDS.
The TAP's flops are not in the chains. Memory BIST is started and read over
the TAP (MBIST_RUN 0x9, MBIST_STATUS 0xA), as the interface specification
states under TAP and Memory BIST.

Modes
-----

Each mode has its own constraint file, and sign-off closes every mode at
the slow and fast corners. The case analysis holds the test controls at the
values below. ``test_mode`` is the output of the TAP's test-control register
(``u_core.u_tap.test_mode_q``), and the BIST run bit is
``u_core.u_tap.mbist_run*``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (period)
     - Case analysis
   * - ``func``
     - ``clk`` (8.680 ns), ``adc_clk`` (130.208 ns), ``tck`` (100 ns),
       ``clk_div4`` and ``out_clk`` (34.722 ns)
     - test mode 0, ``scan_en`` 0, BIST run bit 0
   * - ``shift``
     - ``clk`` and ``adc_clk`` (40 ns), ``tck``, ``out_clk`` from ``clk``
     - test mode 1, ``scan_en`` 1, ``rst_n`` 1
   * - ``capture``
     - ``clk`` (8.680 ns), ``adc_clk``, ``tck``, ``out_clk`` from ``clk``
     - test mode 1, ``scan_en`` 0, ``rst_n`` 1
   * - ``mbist``
     - as ``func``
     - test mode 0, ``scan_en`` 0, BIST run bit 1
   * - ``jtag``
     - as ``func``
     - test mode 0, ``scan_en`` 0, BIST control live

The paths between ``clk`` and ``clk_div4`` are timed as synchronous. Each
crossing between asynchronous clocks passes a synchronizer and is bounded by
a maximum delay of one core period (8.680 ns) with no hold check. In shift
``clk`` and ``adc_clk`` are timed together, so that a chain may pass between
trees through a lockup latch. In shift the chain outputs are timed against
``clk`` with an output delay of 10 ns and the scan inputs against
``adc_clk`` with an input delay of 10 ns. In capture the chain outputs are
only held to one capture period, since the tester strobes them while
shifting.

Open items
----------

The design is not signed off. The README's status table gives the state
of every target with its latest measured figure, and ``signoff/pending``
holds each item that sign-off still misses, with its figure. Those two are
kept current, so they, and not this document, hold the figures at hand-off.

These points are known now and must be settled before hand-off:

* Setup in the functional modes, output hold at the fast corner, the
  capture-mode outputs, slew limits and clock-pin slew are open
  (``signoff/pending``).
* The kit's DRC deck for TM2.bR passes a case with two wide TopMetal2 lines
  4 um apart, which ``scripts/check_tm2.py`` fails, so the project's check
  is the one to trust for that rule.
* The IDCODE manufacturer field is 0 and is assigned at integration, as the
  interface specification states.
