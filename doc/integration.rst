Integration notes
=================

Honeyguide-TEQ is delivered as a complete padded die, one flat level named
``teq_chip``, with its own pad ring, seal ring, core supply ring and grid.
The integrator bonds its 61 pads and builds the board as the interface
specification states. Nothing inside the seal ring
is meant to be changed at integration.

The project builds release 2.2, a new layout of every layer: release 2.1's
function with three repairs (two front-end runs in a training block, the
training schedule judged at the take, and a BIST start that meets a block
take ignored), on release 2.0's outline, pads, macro places, supply grid,
spare groups and revision ties. Releases 2.0 (commit ce6cd2b, run ``r21``)
and 2.1 (commit cc5ba92, run ``r22``, a metal-only revision of release 2.0,
section Metal-only revisions) are built at their own commits. Figures
marked with run ``r20`` or ``r21`` are release 2.0's, and release 2.2's
differ from them where the release 2.2 record says so (runs/release_2_2.rst).
Figures marked with run ``b9``
describe the outline, the pads, the board loads and the extraction option
of the hand-off script, which no release has changed since. Every figure here must be read again from the
release build's own files.

Hand-off views
--------------

The views are built from one routed build. ``make signoff`` builds the
layout and runs the sign-off, which extracts the parasitics at each corner.
``make handoff`` then writes every view into ``build/teq_chip/handoff``:

.. code-block:: text

   make signoff
   make handoff

Without a sign-off run the script can extract the parasitics itself:

.. code-block:: text

   scripts/handoff.sh --build build/teq_chip --gds build/teq_chip/results/6_final_filled.gds \
       --extract --out build/teq_chip/handoff

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout with seal ring and density fill
     - ``teq_chip.gds``
     - The flow's finish stage merges the kit's seal ring, sized to the
       die, and ``flow/fill_density.py`` adds density fill on Activ,
       GatPoly and Metal1 to Metal5. It is ``results/6_final_filled.gds``,
       the file that DRC and LVS read.
   * - Abstract
     - ``teq_chip.lef``
     - ``write_abstract_lef`` on the final database
   * - Timing model per corner
     - ``teq_chip_slow.lib``, ``teq_chip_typ.lib``, ``teq_chip_fast.lib``
     - ``write_timing_model`` in the ``func`` mode with that corner's
       parasitics, one OpenROAD session per corner with only that corner's
       Liberty files loaded
   * - Gate netlist
     - ``teq_chip.v``
     - ``write_verilog`` on the final database, without fill, decap, pad
       filler and bond pad cells. Antenna diodes stay, since the SPEF
       connects them.
   * - Parasitics per corner
     - ``teq_chip_slow.spef``, ``teq_chip_typ.spef``, ``teq_chip_fast.spef``
     - the sign-off extraction of the same build, one file per corner, or
       with ``--extract`` OpenRCX with the kit's rules
   * - Constraints per mode
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``,
       ``mbist.sdc``, ``jtag.sdc``
     - ``write_sdc`` in OpenSTA after reading the mode file (and the files it
       sources) on ``teq_chip.v``, so each file stands alone and names only
       objects of the netlist
   * - Bond pad map
     - ``pads.txt``
     - ``scripts/handoff.tcl`` from the final database
   * - Scan chain definitions and test pin map
     - ``scan/chain0.txt`` to ``chain5.txt``, ``scan/pins.txt``
     - ``flow/scan_stitch.tcl`` after global placement, copied unchanged
   * - List of files and checksums
     - ``MANIFEST.txt``, ``SHA256SUMS``
     - ``scripts/handoff.sh``

The script stops with ``HANDOFF: FAIL`` and a non-zero exit on a missing
input or tool, a tool error, or a view that is empty. It also fails when:

* the GDS has another top cell, no seal ring, or no density fill;
* a sign-off SPEF is older than the database, or leaves a routed net without
  parasitics (a SPEF of another layout);
* a timing model is not characterized at its corner's voltage and
  temperature;
* a chain definition names an instance that the final database lacks;
* OpenSTA warns while reading a constraint file on the netlist, or while
  reading the written file back with the slow SPEF, or the file read back
  does not write the same constraints again.

The tool logs stay in ``logs/`` of the hand-off folder. On run ``r26`` the
script built the 22 views after its sign-off run (``HANDOFF: PASS 22
views``; ``make handoff`` took about 4 minutes), and on run ``r21`` in
4 min 37 s with the sign-off parasitics (run ``r20``: about 7 minutes beside
another sign-off run; run ``b9``: about 5.5 minutes with ``--extract``). On
``r26`` the GDS was 238 MB, the netlist 13 MB and each SPEF 113 MB. Its
``MANIFEST.txt`` names 4baae35 "with changes": the sign-off's ``--record``
had rewritten ``runs/signoff.csv`` in that checkout.

The timing models cover the ``func`` mode only, and the test modes are timed
with their constraint files on the netlist and SPEF. In runs ``r20`` and
``r21`` the models give ``scan_en`` no timing arc (in release 1.0 the output bus had
none either, while it was on ``clk_div4``), and ``MANIFEST.txt`` lists the
ports without an arc for each build. Those ports must be timed with the constraint files. The kit's
OpenRCX rules hold one RC corner, so the parasitics from ``--extract`` are
equal at the three corners, while the sign-off files are not. On run ``b9``
the extraction matched the sign-off's typical-corner file line for line
below its header.

Note that ``results/6_final.sdc`` is the implementation flow's own
constraint file (``constraints/flow.sdc``). It times the functional clocks
with the test controls free, so that shift paths get hold repair too, and
it is not a mode of the chip.

Pads
----

Every signal pad uses a cell of the kit's ``sg13g2_io`` library.
``sg13g2_IOPadIn`` has no pull-up or pull-down, so the board gives every
input a defined level. West and east run from south to north, north and
south from west to east. ``pads.txt`` lists every pad of a build with its
edge, its port or supply net, its instance and cell, and the centre of its
bond pad in um from the die's lower left corner. In run ``b9`` the die is
3,412.32 x 2,838.78 um and the bond pad centres sit 105 um from the die
edge, 151 um apart on the west edge, 284 um on the east edge and 135 um on
the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in order
     - Pad cells
   * - West (14)
     - ``adc_data[0]`` to ``adc_data[5]``, ``adc_clk``, ``adc_sync``,
       ``adc_data[6]`` to ``adc_data[11]``
     - ``sg13g2_IOPadIn``
   * - East (7)
     - ``out_data[0]``, ``out_data[1]``, ``out_data[2]``, ``out_clk``,
       ``out_data[3]``, ``out_valid``, ``out_start``
     - ``sg13g2_IOPadOut16mA``
   * - North (20)
     - IOVDD, IOVSS, ``spi_sclk``, VDD, VSS, ``spi_csn``, IOVDD, IOVSS,
       ``spi_mosi``, VDD, ``clk``, VSS, ``rst_n``, ``spi_miso``, IOVDD,
       IOVSS, VDD, VSS, IOVDD, IOVSS
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadTriOut16mA`` (``spi_miso``), and
       the supply pads below
   * - South (20)
     - IOVDD, IOVSS, ``tck``, VDD, VSS, ``tms``, IOVDD, IOVSS, ``tdi``, VDD,
       ``tdo``, VSS, ``trst_n``, ``scan_en``, IOVDD, IOVSS, VDD, VSS, IOVDD,
       IOVSS
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadTriOut16mA`` (``tdo``), and the
       supply pads below

Board connections that the interface specification implies:

* ``scan_en`` drives the scan enable of every flop directly, so the board
  holds it low outside scan test.
* ``trst_n`` is held low at power-up (a pull-down or the board's power-on
  reset), since the TAP has no power-up reset of its own.
* ``spi_miso`` and ``tdo`` float while their enables are low, so the host
  or tester side gives them a defined level if it samples them then.

Board loads and output drivers
------------------------------

The output pads drive the board loads of the interface specification
(Board conditions): 10 pF on ``out_clk``, ``out_data``, ``out_valid`` and
``out_start``, and 8 pF on ``spi_miso`` and ``tdo``. The constraint files
apply the same loads with ``set_load``, so every timing view and the
sign-off see them.

Both board loads lie above the pads' Liberty ``max_capacitance``. The kit
derives that limit from the library's default maximum transition of 1.2 ns,
as the load at which the pad's own output edge reaches 1.2 ns. That is a
rule for on-chip nets, and an edge of a few nanoseconds at the bond pad is
normal for a board trace. The delay is still read from the kit's tables,
not extrapolated, because every board load lies inside them:

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Ports
     - Board load with the pad's pin
     - Tables end at
     - ``max_capacitance`` slow, typical, fast
     - Output edge at the board load, slow, typical, fast
   * - ``sg13g2_IOPadOut16mA``
     - ``out_clk``, ``out_data``, ``out_valid``, ``out_start``
     - 10 pF
     - 15 pF
     - 2.10, 4.21, 6.50 pF
     - 3.75, 2.45, 1.73 ns
   * - ``sg13g2_IOPadTriOut16mA``
     - ``spi_miso``, ``tdo``
     - 8.25 pF (8 pF and 0.25 pF)
     - 10 pF
     - 2.22, 4.21, 6.50 pF
     - 3.16, 2.07, 1.46 ns

The figures are read from the kit's Liberty files
``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C`` (the larger of the rising and falling
edges). ``sg13g2_IOPadOut16mA`` gives no input capacitance for its pad pin.
The tri-state pads' tables end at 10 pF, which is why their board load is
8 pF. Run ``b9`` was timed with 10 pF on every output, and at the tri-state
pads that was 10.25 pF, beyond their tables.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function
     - Shift
     - Relation
   * - ``clk``
     - pad
     - 115.2 MHz (8.680 ns)
     - 25 MHz (40 ns)
     - reference of the core
   * - ``adc_clk``
     - pad, from the ADC
     - 7.68 MHz (130.208 ns)
     - 25 MHz, in phase with ``clk``
     - asynchronous to ``clk``
   * - ``clk_div4``
     - divider on ``clk``
     - 28.8 MHz (34.722 ns)
     - replaced by ``clk``
     - synchronous to ``clk``
   * - ``out_clk``
     - pad, forwarded ``clk_div4``
     - 28.8 MHz (34.722 ns)
     - ``clk``
     - reference of the output bus
   * - ``tck``
     - pad
     - 10 MHz at most (100 ns)
     - 10 MHz at most
     - asynchronous to ``clk``

``spi_sclk`` is not a clock of the chip. The SPI port samples all three SPI
inputs with the core clock. Every crossing between ``clk``, ``adc_clk`` and
``tck`` passes a synchronizer and is bounded in the constraints by one core
period (8.680 ns) of maximum delay, with no hold check. No register runs on
``clk_div4``. Its tree feeds only the ``out_clk`` pad, and the output stage
runs on ``clk`` with an enable from the divider. In test mode a clock mux
drives ``out_clk`` from ``clk``. In release 1.0 the output stage and its
reset synchronizer ran on ``clk_div4``.

Modes
-----

Each mode has its own constraint file, and sign-off times every mode at the
slow, typical and fast corners. The case analysis holds the test controls
at the values below. ``test_mode`` is the output of the TAP's test-control
register (``u_core.u_tap.test_mode_q``), and the BIST run bit is
``u_core.u_tap.mbist_run``.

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

Resets
------

The interface specification (Resets) defines both resets. For power-up and
for a reset in operation the sequence is:

#. Start ``clk`` and ``adc_clk`` and hold ``rst_n`` low for at least
   1.1 us. Every flop clears within the reset tree's delay of the falling
   edge, and the length covers one whole sample frame of ``adc_clk``.
#. Release ``rst_n``. The core, with the output logic, leaves reset within
   3 ``clk`` cycles, the ADC domain within 3 ``adc_clk`` cycles, and the
   TAP's control registers within 3 ``tck`` cycles while ``tck`` runs.
   With ``tck`` stopped they stay cleared, which is their functional value.
   ``out_clk`` and the output bus are low from the assertion until the core
   leaves reset.
#. Start SPI frames at least 100 ns after ``rst_n`` rises, then configure
   the registers and set CONTROL.RUN.

``trst_n`` resets the TAP alone. It is held low for at least 100 ns and
rises with ``tck`` low, at least 50 ns before the next rising edge of
``tck``.

Test access
-----------

The tester enters scan test over the TAP and then drives the scan chains
through the ADC and output pads.

#. Reset the chip with ``rst_n`` as above, then hold ``rst_n`` high to the
   end of the scan session, since ``rst_n`` clears the test-control
   register. Hold ``trst_n`` high.
#. Reset the TAP (``trst_n`` low, or five rising edges of ``tck`` with
   ``tms`` high), shift instruction 0x8 (TEST_MODE) into the instruction
   register and a 1 into its 1-bit data register. Test mode is set at the
   rising edge of ``tck`` that leaves Update-DR. ``tck`` may stop after
   that, and ``tms`` must not take the TAP to Test-Logic-Reset, which clears
   test mode.
#. Shift with ``scan_en`` high and ``clk`` and ``adc_clk`` in phase at
   25 MHz. ``scan_en`` changes at least 20 ns before the next rising edge of
   both clocks. The scan inputs ``adc_data[5:0]`` change 5 to 10 ns after a
   rising edge, and the scan outputs change at most 30 ns after it and are
   strobed before the next rising edge (interface specification, Pad
   timing).
#. Capture with ``scan_en`` low. The capture mode is timed with ``clk`` at
   115.2 MHz and ``adc_clk`` at 7.68 MHz. After the capture pulse the first
   strobe comes before the first shift edge, at least 40 ns after the
   capture edge.
#. Leave test mode by writing 0 through TEST_MODE, by Test-Logic-Reset, by
   ``trst_n`` low or by ``rst_n`` low.

The shift timing is stated in the interface specification (Pad timing). A
chain of n flops takes n shift cycles, since a lockup latch is transparent
in the low phase of its clock and adds no cycle.

Memory BIST is run over the TAP as well, in functional mode with the host's
CONTROL.RUN at 0. MBIST_RUN (0x9) with the run bit at 1 starts it, a run
takes 11,274 core cycles (about 98 us), and MBIST_STATUS (0xA) then reads
done and one fail bit per macro. The interface specification gives the
instruction table (TAP) and the run (Memory BIST).

Scan chain definitions
~~~~~~~~~~~~~~~~~~~~~~

``flow/scan_stitch.tcl`` stitches the scan flops into six chains after
global placement, by placement in six horizontal bands of equal count, and
writes one definition per chain and the test pin map. Later stages keep the
order, and the hand-off checks every named instance against the final
database. ``scripts/scan_sim.py`` shifts patterns through every chain of the
final netlist in ``make signoff``. Chains change with every placement, so
they must come from the same build as the GDS.

``scan/chain<k>.txt`` holds one item per line in shift order, from the scan
input to the scan output:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``scan_in PORT``
     - First line. The chain's scan input pad, ``adc_data[k]``.
   * - ``flop INSTANCE TREE``
     - A scan flop. The first one takes its scan data from the scan input
       pad, each next one from the line before it (a flop or a lockup
       latch), and the last one drives the scan output buffer
       ``u_core.u_scan_out<k>``. TREE is the clock tree
       of its clock pin: ``core`` (pad ``clk``, with the unit trees behind
       the clock gates) or ``adc`` (pad ``adc_clk``). Release 1.0 also had
       ``out``, the output clock mux, for the output stage.
   * - ``lockup INSTANCE FROM TO``
     - A lockup latch (``sg13g2_dllrq_1``) where the chain passes from tree
       FROM to tree TO. Its enable is the clock of the flop before it, active
       low, so it holds the bit across the skew between the two trees.
   * - ``scan_out PORT``
     - Last line. The chain's scan output pad.

Instance names are those of the database, in which a backslash escapes the
next character. In ``teq_chip.v`` the same instance is the escaped
identifier without the backslashes, for example
``u_core.u_samp_a0.bm_q\[13\]$_DFFE_PP_`` in a chain file and
``\u_core.u_samp_a0.bm_q[13]$_DFFE_PP_`` in the netlist.

``scan/pins.txt`` names the test controls (``scan_en``, the TEST_MODE
instruction, the shift clocks) and has one row per chain with its name,
scan input, scan output, flop count and lockup latch count. The chains of
release 2.2 (runs ``r25`` and ``r26``, whose chains are the same) are below. The spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Lockup latches
   * - 0
     - ``adc_data[0]``
     - ``out_data[0]``
     - 1,842
     - 30
   * - 1
     - ``adc_data[1]``
     - ``out_data[1]``
     - 1,842
     - 6
   * - 2
     - ``adc_data[2]``
     - ``out_data[2]``
     - 1,842
     - 2
   * - 3
     - ``adc_data[3]``
     - ``out_data[3]``
     - 1,842
     - 0
   * - 4
     - ``adc_data[4]``
     - ``out_valid``
     - 1,842
     - 0
   * - 5
     - ``adc_data[5]``
     - ``out_start``
     - 1,842
     - 0

The TAP's flops are on ``tck`` and are not in the chains.

Supplies and IR drop
--------------------

The core supply ``VDD`` and ``VSS`` enters at six pads each, three on the
north and three on the south edge (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``). The I/O supply ``IOVDD`` and ``IOVSS`` enters at eight
pads each, four on each of those edges (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``), and stays in the pad ring. Timing is signed off at
core supplies of 1.08, 1.20 and 1.32 V with 3.0, 3.3 and 3.6 V on the I/O
supply. The grid is described in the power grid specification.

The limit is a static drop of 2% per rail at 1.25 times the power of the
peak workload (five back-to-back iterations while the next block streams
in), which is 1.6% at the workload's own power. Sign-off of release 2.2's
run ``r26`` measured that power on the final netlist as 45.53 mW at the
typical corner, and a static drop with each rail fed only at its six pads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run ``r26``, at the peak workload power
     - At 1.25 times that power (linear)
     - Limit at 1.25 times
   * - ``VDD``
     - 0.36% (4.30 mV)
     - 0.45% (5.38 mV)
     - 2% (24 mV)
   * - ``VSS``
     - 0.33% (4.01 mV)
     - 0.42% (5.01 mV)
     - 2% (24 mV)

The figures at 1.25 times scale those of run ``r26``, since static drop is
linear in current.
The pads' own current (3.6 mW in run ``r26``) is left out, and ``IOVDD`` and
``IOVSS`` were not analysed because they feed no core cell. The drop of the
package and board adds to these figures.

Metal-only revisions
--------------------

Release 2.0 is the base for revisions that change metal and vias alone. It
carries 126 spare groups of 13 cells over the standard-cell area and four
revision ties that give the IDCODE version bits (Floorplan and clocking,
sections Spare cells and Revision ties). A revision that sets a version bit
moves its load connection from the tie-low to the tie-high of the spare
group beside it, and the bench's expected IDCODE changes with it. Release
2.2 is placed by the same scripts and carries spare groups and revision
ties of its own, so it is the base for its own revisions, while release
2.1's masks fit release 2.0's base layers alone.

Release 2.1 is the first such revision (``eco/README.rst``). It reads
IDCODE version 1, and its five event counters count an event in the
clearing cycle. Its views are written by the same ``make handoff`` into
``build/teq_chip_rev1/handoff``, next to release 2.0's. Its layout is
release 2.0's final database with 11 spare cells connected, one revision
tie moved and 31 nets routed again, so every cell, the clock trees, the pins
and the supply grid are release 2.0's.

``scripts/gds_layers.py`` compares the two filled GDS files layer by layer,
and the hand-off keeps its table as ``mask_layers.txt``. In run ``r22`` only
these masks differ, so only they are made again for release 2.1:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - What differs
   * - Metal1
     - 8/0
     - wires at the spare cells' and flops' pins
   * - Via1
     - 19/0
     - vias of the new wires
   * - Metal2
     - 10/0, fill 10/22
     - new wires, metal fill drawn again around them
   * - Via2
     - 29/0
     - vias of the new wires
   * - Metal3
     - 30/0, fill 30/22
     - new wires, metal fill drawn again around them
   * - Via3
     - 49/0
     - vias of the new wires
   * - Metal4
     - 50/0, fill 50/22
     - new wires, metal fill drawn again around them
   * - Via4
     - 66/0
     - a via of a rerouted clear net removed
   * - Metal5
     - 67/0, fill 67/22
     - a segment of a rerouted clear net removed, fill drawn again

Activ, GatPoly, Cont, the wells and implants, TopVia1, TopMetal1, TopVia2,
TopMetal2 and the passivation are equal to release 2.0's, the base-layer
fill included.

Open items
----------

Releases 1.0, 1.1, 2.0 and 2.1 are signed off. The items below concern
integration and are open as of release 2.1:

* The IDCODE manufacturer field is 0 and needs a JEDEC code and a new
  netlist (interface specification, TAP).
* The kit's DRC deck passes two wide TopMetal2 lines 4 um apart, which rule
  TM2.bR forbids. ``scripts/check_tm2.py`` checks that rule on the GDS and
  is the check to trust for it.
* ``MANIFEST.txt`` of release 1.1's views names no commit, since the patched
  copy that wrote them was no git checkout. They come from commit e6b1707
  with its two release 1.1 patches applied. The views of later builds name
  their commit.
