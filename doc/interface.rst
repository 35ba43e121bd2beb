Interface
=========

Honeyguide-TEQ has 33 signal pads. The ADC bus enters on the west edge, the
decoded data leaves on the east edge with a forwarded clock, the core clock,
reset and SPI register port sit on the north edge, and the TAP and the scan
enable on the south edge. The host configures the chip and reads its counters
through the SPI port, and a tester uses the TAP to enter scan test mode, run
the memory BIST and read its result.

Ports
-----

Every input uses ``sg13g2_IOPadIn``. The data outputs and ``out_clk`` use
``sg13g2_IOPadOut16mA``. ``spi_miso`` and ``tdo`` use
``sg13g2_IOPadTriOut16mA`` and are driven only while their enable is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     - own
     - Core clock, 115.2 MHz (8.680 ns). 40 ns in scan shift.
   * - ``rst_n``
     - in
     - north
     - async
     - Chip reset, active low.
   * - ``adc_clk``
     - in
     - west
     - own
     - ADC word clock, 7.68 MHz (130.208 ns), asynchronous to ``clk``.
       It may stop after a transmission, once it has given at least one
       rising edge after the one that samples the last word.
   * - ``adc_sync``
     - in
     - west
     - ``adc_clk``
     - High on the first word of each block.
   * - ``adc_data[11:0]``
     - in
     - west
     - ``adc_clk``
     - ADC word, 12-bit two's complement. In test mode ``adc_data[5:0]``
       are the scan inputs of chains 0 to 5.
   * - ``out_clk``
     - out
     - east
     - ``clk_div4``
     - Forwarded output clock, ``clk`` divided by four (34.722 ns), high
       for two core periods and low for two.
   * - ``out_data[3:0]``
     - out
     - east
     - ``out_clk``
     - Decoded nibble. In test mode the scan outputs of chains 0 to 3.
   * - ``out_valid``
     - out
     - east
     - ``out_clk``
     - High on every nibble. In test mode the scan output of chain 4.
   * - ``out_start``
     - out
     - east
     - ``out_clk``
     - High on the first nibble of a block. In test mode the scan output of
       chain 5.
   * - ``spi_sclk``
     - in
     - north
     - async
     - SPI clock, 10 MHz at most.
   * - ``spi_csn``
     - in
     - north
     - async
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - north
     - async
     - SPI data in.
   * - ``spi_miso``
     - out
     - north
     - async
     - SPI data out, tri-state.
   * - ``tck``
     - in
     - south
     - own
     - Test clock, 10 MHz at most (100 ns).
   * - ``tms``
     - in
     - south
     - ``tck``
     - Test mode select.
   * - ``tdi``
     - in
     - south
     - ``tck``
     - Test data in.
   * - ``tdo``
     - out
     - south
     - ``tck`` falling
     - Test data out, tri-state.
   * - ``trst_n``
     - in
     - south
     - async
     - TAP reset, active low. Low at power-up.
   * - ``scan_en``
     - in
     - south
     - static
     - Scan shift enable. It drives the scan enable of every scan flop and
       of the clock gates directly, so it is held low except while shifting
       in test mode.

Pad timing
----------

Budgets count against the named clock at the pin. The minimum input and
output delay of every synchronous port is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``adc_data``, ``adc_sync``
     - rising ``adc_clk``
     - input delay 55 ns
   * - ``out_data``, ``out_valid``, ``out_start``
     - rising ``out_clk``
     - output delay 14 ns
   * - ``tdi``, ``tms``
     - rising ``tck``
     - input delay 40 ns
   * - ``tdo``
     - rising ``tck``, launched on the falling edge
     - output delay 40 ns

The ADC words are captured on the rising edge of ``adc_clk``, so a word may
settle up to 55 ns after the edge that precedes its capture. The receiver of
the output bus captures on the rising edge of ``out_clk`` with a setup time
of at most 14 ns and a hold time of at most 0 ns. The bus changes one core
period after ``out_clk`` rises (see Output interface). The tester samples ``tdo``
on the rising edge of ``tck`` that follows the falling edge launching it, so
``tdo`` must be valid 10 ns after that falling edge at the pin.

``spi_sclk``, ``spi_csn`` and ``spi_mosi`` are sampled by synchronizers and
carry no input delay. Their timing is given under SPI port. ``rst_n`` and
``trst_n`` are asserted asynchronously and released through synchronizers.
``scan_en`` is held by case analysis in every mode, and the tester changes it
at least 20 ns before the next rising edge of ``clk`` and ``adc_clk``.

While shifting, ``clk`` and ``adc_clk`` run in phase at 25 MHz. The tester
changes the scan inputs ``adc_data[5:0]`` between 5 ns and 10 ns after a
rising edge, and strobes the scan outputs before the next rising edge. The
outputs change at most 30 ns after the edge. After a capture pulse the first
strobe comes before the first shift edge, at least one shift period (40 ns)
after the capture edge.

Board conditions
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Condition
   * - ``out_clk``, ``out_data``, ``out_valid``, ``out_start``
     - 10 pF load
   * - ``spi_miso``, ``tdo``
     - 8 pF load
   * - ``clk``, ``adc_clk``, ``tck``
     - driven with a 1 ns transition at the pad
   * - Every other input
     - driven with a 2 ns transition at the pad

The 8 pF on ``spi_miso`` and ``tdo`` is a trace of up to 30 mm on FR-4 at
about 1.1 pF/cm (3.3 pF) and one receiver input of at most 4 pF, with 0.7 pF
of margin. These two pins use ``sg13g2_IOPadTriOut16mA``, whose delay tables
end at 10 pF, and the pad's own pin adds 0.25 pF, so their load is kept
below the end of the tables. A board with a second receiver or a longer
trace on either pin lies outside the conditions that the chip is timed
for.

Resets
------

``rst_n`` resets the core and ADC domains. It is asserted asynchronously and
released through a two-stage synchronizer in each domain (``u_rst_core`` on
``clk``, ``u_rst_adc`` on ``adc_clk``). The output logic, with the clock
divider, the output stage and the registers that drive the output bus, is
part of the core domain. Release 1.0 had a third synchronizer
(``u_rst_out``) for an output stage on ``clk_div4``. ``rst_n`` also clears
the TAP's test-control register, the BIST run bit and the invert bit, and
holds ``tdo_en`` low. A running BIST stops at once, and done and the fail
bits clear. The clear of the TAP registers is asynchronous and is released
two rising edges of ``tck`` after ``rst_n`` rises, so that no recovery path
from the pad is left open. With ``tck`` stopped the three registers stay
cleared, which is their functional value. ``rst_n`` leaves the TAP state
machine, the instruction register and the data shift register as they are.

``trst_n`` resets the TAP alone. The state machine goes to
Test-Logic-Reset, the instruction becomes IDCODE, and the test-control
register, the run bit and the invert bit are cleared. The clear of those
three registers is released two rising edges of ``tck`` after ``trst_n``
rises. A BIST run that is under way finishes normally, because only a rising
edge of the run bit starts or affects it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Output interface
     - Release
   * - ``rst_n``
     - 1.1 us
     - ``out_clk``, ``out_data``, ``out_valid`` and ``out_start`` go low at
       once and stay low while the core is in reset. ``busy`` of
       ``out_top`` is high.
     - Core with the output logic within 3 ``clk`` cycles, ADC domain within
       3 ``adc_clk`` cycles, TAP registers within 3 ``tck`` cycles (while
       ``tck`` runs). After the core leaves reset, ``out_clk`` first rises
       at the 2nd ``clk`` edge and ``busy`` falls at the 3rd.
   * - ``trst_n``
     - 100 ns
     - None in functional mode. In test mode it ends test mode, and
       ``out_clk`` and the bus return to the output logic.
     - Rises with ``tck`` low and at least 50 ns before the next rising edge
       of ``tck``.

Every flop is cleared within the reset tree delay of the assertion, so the
minimum lengths do not depend on a clock edge. They are chosen so that a
reset covers a whole transfer of the slowest clock it meets: 1.1 us spans
eight ``adc_clk`` periods (one sample frame of 1,042 ns), 126 core cycles,
31 ``out_clk`` periods and 11 ``tck`` periods, and 100 ns is one ``tck``
period. The core and its output logic alone would need no more than the
assertion, so the 1.1 us is set by the ADC domain.

While a domain is in reset its ports take no transfer, and none is taken in
part once it leaves reset.

* An SPI frame is taken only if the port sees ``spi_csn`` fall after the
  core has left reset. A frame that is already under way when reset ends is
  ignored as a whole, and the first frame may start 100 ns after ``rst_n``
  rises.
* The output interface reports busy from the assertion until the output
  stage has loaded once after the release, so no block is sent. A block
  that is being sent when ``rst_n`` falls is cut off. A ``send`` in the
  first cycle in which ``busy`` is low is taken whole.
* ADC words that arrive before the first ``adc_sync`` after reset form no
  block.
* An update of the TEST_MODE or MBIST_RUN register while the TAP registers
  are held cleared by either reset is lost.
* No BIST starts after a reset of either kind, because both clear the run bit
  and the BIST controller's synchronizer resets to the idle level.

In test mode the reset synchronizers pass ``rst_n`` straight through. Since
``rst_n`` clears the test-control register, the tester holds ``rst_n`` high
from the TEST_MODE update to the end of the scan session.

Output interface
----------------

Each data block leaves as 63 nibbles, one in each ``out_clk`` period, back
to back. Nibble m (0 to 62) carries the decoded
information bits 4m to 4m + 3, bit 4m on ``out_data[0]`` and bit 4m + 3 on
``out_data[3]``. ``out_valid`` is high on every nibble and ``out_start`` on
nibble 0 only. Between blocks ``out_data``, ``out_valid`` and ``out_start``
are low. Two blocks may follow each other without a gap, so a receiver
counts nibbles from ``out_start``.

The output logic runs on the core clock. A divider makes ``clk_div4``, which
drives no register and is forwarded as ``out_clk``. The output stage loads a
nibble at the edge of ``clk`` at which ``clk_div4`` rises, and the registers
that drive the pins take it one core cycle later. ``out_data``,
``out_valid`` and ``out_start`` therefore change one core period (8.68 ns)
after each rising edge of ``out_clk``, less the difference between the data
and clock paths to the pins, and hold until the same point of the next
``out_clk`` period. At the pins every change lies between half a core period
and one and a half core periods after the latest rising edge of ``out_clk``.
The receiver captures each nibble on the next rising edge of ``out_clk``,
three core periods after it appeared, and its hold rests on one core period
rather than on the difference between the data and clock pad delays.
Training blocks give no output. In release 1.0 the output stage was clocked
by ``clk_div4``, and its RTL model could launch a block four core cycles
earlier than the chip.

SPI port
--------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge of ``spi_sclk``), oversampled on the core clock. All three inputs pass
through two-stage synchronizers, so the port sees a pin change 2 to 4 core
cycles after it happens. Nothing in the port runs on ``spi_sclk``.

Frame
~~~~~

A frame is 24 bits, MSB first, while ``spi_csn`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Host to chip (``spi_mosi``)
     - Chip to host (``spi_miso``)
   * - 23
     - 1 for a read, 0 for a write
     - 0
   * - 22:16
     - register address
     - 0
   * - 15:0
     - write data (ignored in a read)
     - register value

Bit 23 is sampled on the first rising edge of ``spi_sclk`` and bit 0 on the
24th. The register value is taken at one core clock edge 2 to 4 core cycles
after the 8th rising edge, so all 16 bits come from the same cycle. It is
returned in write frames too, where it is the value before the write. A
write takes effect at one core clock edge 2 to 4 core
cycles after the 24th rising edge. For the same phase of ``spi_sclk``
against ``clk``, the read and the write take the same delay. A frame that ends before the 24th rising
edge writes nothing. Rising edges after the 24th are ignored. Reads have no
side effects.

``spi_miso_en`` drives the enable of the ``spi_miso`` pad. It rises 2 to 4
core cycles after ``spi_csn`` falls and falls 2 to 4 core cycles after
``spi_csn`` rises.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 10 MHz
   * - ``spi_sclk`` high time, low time
     - 40 ns
     -
   * - ``spi_csn`` fall to first ``spi_sclk`` rise
     - 50 ns
     -
   * - 24th ``spi_sclk`` rise to ``spi_csn`` rise
     - 50 ns
     -
   * - ``spi_csn`` high between frames
     - 200 ns
     -
   * - ``spi_mosi`` setup to ``spi_sclk`` rise
     - 10 ns
     -
   * - ``spi_mosi`` hold after ``spi_sclk`` rise
     - 20 ns
     -
   * - ``spi_sclk`` rise to ``spi_miso`` change (8 pF)
     - 17 ns
     - 45 ns

``spi_sclk`` is low whenever ``spi_csn`` changes. The port changes
``spi_miso`` after each rising edge of ``spi_sclk`` rather than on the
falling edge, because a change on the falling edge would reach the pin up to
45 ns later and leave too little setup at 10 MHz. After the 8th rising edge
``spi_miso`` carries bit 15, after the (8 + j)th bit 15 - j, and after the
24th it returns to 0. The host samples it on the rising edges as usual.

Register map
------------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses read 0
and ignore writes. Bits that no field uses read 0 and ignore writes. Every
register changes at a single core clock edge, so a unit never sees a field
in part.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
     - Field
   * - 0x00
     - CHIP_ID
     - RO
     - 0x7E51
     - 15:0
     - Identification.
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - 0
     - RUN. 1 accepts blocks.
   * -
     -
     - W1
     -
     - 1
     - CLEAR. Writing 1 restarts the five counters from the clearing
       cycle and pulses ``clear_counters`` for one core cycle. Reads 0.
   * - 0x02
     - ITERATIONS
     - RW
     - 0x0005
     - 3:0
     - Iterations per data block, sampled in the cycle in which the
       sequencer takes the block. 0 reads as 0 and is taken as 1.
   * - 0x03
     - TRAIN_PERIOD
     - RW
     - 0x0000
     - 7:0
     - Data blocks between training blocks, sampled in the cycle in which
       the sequencer takes a block. 0 trains only on the first block after
       RUN rises.
   * - 0x04
     - NOISE_VAR
     - RW
     - 0x0100
     - 15:0
     - Combiner regularization, format in the combiner specification.
   * - 0x05
     - PLL_GAINS
     - RW
     - 0x0052
     - 15:0
     - Loop gains, format in the front end specification.
   * - 0x06
     - DOPPLER_GAIN
     - RW
     - 0x0000
     - 15:0
     - Resampler rate gain, format in the front end specification.
   * - 0x07
     - SYNC_TOLERANCE
     - RW
     - 0x0004
     - 3:0
     - Samples. An ``adc_sync`` within this distance of the expected
       boundary marks a block boundary.
   * - 0x10
     - STATUS
     - RO
     - 0x0000
     - 0
     - Sequencer busy.
   * -
     -
     -
     -
     - 1
     - A channel estimate is valid. Set by the combiner pass of a training
       block and cleared by ``rst_n`` alone, so a BIST run, which leaves the
       channel estimates at zero, does not clear it.
   * - 0x11
     - BLOCKS
     - RO
     - 0x0000
     - 15:0
     - Data blocks decoded and sent. Wraps from 0xFFFF to 0.
   * - 0x12
     - OVERRUNS
     - RO
     - 0x0000
     - 15:0
     - Blocks cut short by the deadline rule. Saturates at 0xFFFF.
   * - 0x13
     - SYNC_ERRORS
     - RO
     - 0x0000
     - 15:0
     - Discarded partial blocks. Saturates at 0xFFFF.
   * - 0x14
     - LAST_ITER
     - RO
     - 0x0000
     - 3:0
     - Iterations completed on the last data block.
   * - 0x15
     - ADC_TIMEOUTS
     - RO
     - 0x0000
     - 15:0
     - Blocks started after the bounded wait. Saturates at 0xFFFF.
   * - 0x16
     - WINDOW_ERRORS
     - RO
     - 0x0000
     - 15:0
     - Front end windows clamped. Saturates at 0xFFFF.

A counter adds 1 in every core cycle in which its event pulse is high. After
CLEAR, a counter holds the number of its events from the cycle whose closing
edge applies the clear onwards. An event in that cycle is therefore counted,
and a clear that lands in the core cycle of an event, or one cycle before
it, leaves the counter at 1, while a clear one cycle after the event leaves
it at 0. STATUS and LAST_ITER show their inputs as they are in the cycle in
which a frame takes the register value.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, instruction register,
BYPASS and IDCODE. It has no boundary scan. Its flops are on ``tck`` and are
not in the scan chains. Capture, shift and update act on the rising edge of
``tck`` in the Capture, Shift and Update states. The update therefore takes
effect at the rising edge that leaves Update-IR or Update-DR, half a period
later than the standard's falling edge. ``tdo`` changes on the falling edge
of ``tck``, and ``tdo_en`` is high from the falling edge after the state
machine enters Shift-IR or Shift-DR until the falling edge after it leaves.

The instruction register is 4 bits long. Capture-IR loads 0b0001, and
Test-Logic-Reset selects IDCODE. IDCODE and BYPASS are the standard's
instructions. TEST_MODE, MBIST_RUN and MBIST_STATUS are private to this chip.
Bit 0 of every register sits next to ``tdo`` and is shifted out first, and
``tdi`` enters at the highest bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register and length
     - Capture-DR loads
     - Update-DR
   * - 0x1
     - IDCODE
     - device identification, 32 bits
     - 0x07E51001
     - no effect
   * - 0x8
     - TEST_MODE
     - test-control register, 1 bit
     - ``test_mode_q``
     - Bit 0 is written to ``test_mode_q``, which drives ``test_mode``. 1
       enters scan test mode and 0 leaves it.
   * - 0x9
     - MBIST_RUN
     - BIST control, 2 bits: bit 0 the run bit, bit 1 the invert bit
     - the run bit and the invert bit
     - Bit 0 is written to the run bit (``mbist_run``) and bit 1 to the
       invert bit (``mbist_invert``). A change of the run bit from 0 to 1
       starts a BIST run, as stated under Memory BIST.
   * - 0xA
     - MBIST_STATUS
     - BIST status, 12 bits: bit 0 done, bits 11:1 fail[10:0]
     - done and fail[10:0]
     - no effect
   * - 0xF, and 0x0, 0x2 to 0x7 and 0xB to 0xE
     - BYPASS
     - bypass, 1 bit
     - 0
     - no effect

The IDCODE fields are version 0 (bits 31:28), part number 0x7E51 (bits
27:12, the value of the CHIP_ID register), manufacturer 0 (bits 11:1) and
bit 0 at 1. The version bits come from four tie-low cells
(``u_core.u_tap.u_version``), each placed beside a spare group's tie-high,
so that a metal-only revision changes a bit by moving one connection.
other fields are the ``IDCODE`` parameter of ``tap_top``. The manufacturer
field holds no JEDEC code yet, so a code assigned at integration needs a new
netlist.

The test-control register ``test_mode_q``, the run bit and the invert bit
are cleared in Test-Logic-Reset, by ``trst_n`` and by ``rst_n``. The status
bits cross from the core clock through a two-stage synchronizer each. The
BIST controller holds them from the end of a run until the next run starts,
and raises done two core cycles after the last fail bit can change, so a
capture that reads done as 1 also reads the final fail bits.

Test mode (``test_mode`` high) forwards ``clk`` on ``out_clk``, passes
``rst_n`` straight through the reset synchronizers and switches the east
output pads to the scan chain outputs.

Memory BIST
-----------

The BIST controller runs March C- at the core clock through the BIST ports
of all eleven macros in parallel and reports pass or fail for each macro and
a done flag. It writes and reads whole words with every mask bit set, using
the all-zero word for 0 and the all-one word for 1.

A run starts on a rising edge of the run bit, seen through a two-stage
synchronizer that resets to 0, when the sequencer is idle and no block is
ready in the same core cycle. An edge that meets a busy sequencer, the cycle
in which the sequencer takes a block, or a running BIST, is ignored.
A fall of the run bit has no effect. To start another run the tester writes
the run bit to 0 and then to 1. For three core cycles after the core leaves
reset the controller takes the run bit as high, so a bit that is already high
then is no edge and a rise within those cycles is lost.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0, idle

Each operation takes one core cycle. Up runs addresses 0 to 511 and down
runs 511 to 0. The 512-word macros (``u_samp_a0`` to ``u_samp_b1``) take
part at every address. The 256-word macros (``u_spec0`` to ``u_work1``)
take part only at addresses 0 to 255 of the same sequence and are idle for
256 to 511, so each sees March C- on its own address range. The wrapper's
read register takes a BIST read in the cycle after the macro reads, as it
takes a functional read. Element 5 keeps an idle cycle after each read,
which release 1.x needed when the register took a BIST read a cycle later,
so that a run takes as many cycles as before. No read ever follows a read
in the next cycle.

The sequence runs twice. In the first pass every macro takes part, with
``u_llr`` on port A and port B idle. In the second pass only ``u_llr`` takes
part, on port B with port A idle. The two ports are never enabled in the same
cycle. A pass takes 5,632 cycles.

Each read is checked when its data arrives, two cycles after the request,
and a mismatch in any bit sets the macro's fail bit. When the invert bit is
1 every read is compared against the inverse of its expected word, so a run
reports fail on every macro. This makes a fail result observable on a
fault-free part and in a netlist simulation. The invert bit is written with
or before the run bit and must not change during a run. A ``trst_n`` pulse or
Test-Logic-Reset during a run with the invert bit at 1 clears the bit, and
the fail bits of that run are undefined.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - done
     - The last run has finished. Cleared when a run starts.
   * - fail[0] to fail[3]
     - ``u_samp_a0``, ``u_samp_a1``, ``u_samp_b0``, ``u_samp_b1``
   * - fail[4], fail[5]
     - ``u_spec0``, ``u_spec1``
   * - fail[6], fail[7]
     - ``u_chest0``, ``u_chest1``
   * - fail[8], fail[9]
     - ``u_work0``, ``u_work1``
   * - fail[10]
     - ``u_llr``, either port

Timing of a run, in core clock edges counted from the edge S at which the
controller leaves idle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - ``func_hold`` rises, done and the fail bits clear
   * - S + 3
     - ``bist_en`` rises
   * - S + 5
     - first BIST request
   * - S + 11,267
     - last BIST request (the read of address 511 on port B)
   * - S + 11,271
     - ``bist_en`` falls
   * - S + 11,274
     - ``func_hold`` falls, done rises

``func_hold`` holds every functional memory enable low for the whole run.
The macros see no enable in the two cycles before and the two cycles after
each change of ``bist_en``. After a run every macro holds zeros. A block
received or processed during a run is lost: a block that is ready when a
run ends is taken and decoded from the zeroed samples, and data blocks are
decoded against zero channel estimates until the next training block. The
host therefore keeps CONTROL.RUN at 0 while the BIST runs.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write while a block is processed
     - The register changes at one core edge. ITERATIONS and TRAIN_PERIOD
       are used as they stand in the cycle in which the sequencer takes the
       next block. The other registers are used as their units'
       specifications state.
   * - A register written in the cycle in which the sequencer samples it
     - The sequencer takes the value before the write. A write one edge
       earlier is taken.
   * - CLEAR while events are counted
     - The event in the clearing cycle is counted, and so are events from
       the next cycle on.
   * - SPI read of a counter that is counting
     - All 16 bits come from one core cycle.
   * - BIST start while the BIST or the sequencer is busy
     - Ignored. A running test continues to its end.
   * - BIST start in the core cycle in which the sequencer takes a block
     - The take wins and the start is ignored, as an edge that meets a busy
       sequencer. The block is processed as usual.
   * - Two TAP instructions
     - Only one instruction is current. The test-control register, the run
       bit and the invert bit keep their values while other instructions are
       selected, so the order of instructions is free.
   * - Test mode entered during a BIST run
     - The run continues. Scan shifting during a run gives undefined status.
   * - Writes to one ``u_llr`` address from both ports in one cycle
     - Never issued. The macro leaves the result undefined. No unit does it,
       and the BIST uses one port at a time.
   * - ADC write against a front-end read of the same sample macro
     - The write wins. The front end holds off its read in the cycle that the
       sample control announces with ``wr_next``.
   * - Decoder write to the decision store while a block is sent
     - A nibble carries the store contents from before the ``clk`` edge that
       launches it, at which ``clk_div4`` rises. A write at that edge or
       later misses the nibble, and a write one edge earlier is in it.
   * - ``send`` while the output is busy
     - Ignored.

Control unit connections
------------------------

These units run on always-on clocks and register every output. Cycle
figures are in core clock edges unless stated.

Output interface (``out_top``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock and synchronized core reset
   * - ``dec_we``, ``dec_addr[7:0]``, ``dec_bit``
     - in
     - ``clk``
     - Writes ``dec_bit`` to store bit ``dec_addr`` at the edge. Addresses
       252 to 255 are ignored.
   * - ``send``
     - in
     - ``clk``
     - One-cycle pulse. Sends the stored block. Taken only while ``busy``
       is low.
   * - ``busy``
     - out
     - ``clk``
     - High from the edge that takes ``send`` until one edge after
       nibble 62 is launched. Also high while ``rst_n`` is low and until
       the third edge after it rises.
   * - ``stage_update``
     - in
     - ``clk``
     - High in the core cycle that ends with a rising edge of ``clk_div4``,
       from the divider
   * - ``port_update``
     - in
     - ``clk``
     - High in the core cycle after each rising edge of ``clk_div4``, from
       the divider
   * - ``out_data[3:0]``, ``out_valid``, ``out_start``
     - out
     - ``clk``
     - as under Output interface, cleared by ``rst_n``

The decision store holds 252 bits. The output stage (``u_stage``) loads only
at the edges that end a cycle with ``stage_update`` high. It launches nibble
0 at the first of those edges after the edge that takes ``send`` (1 to 4
core cycles later) and nibble m at the m-th one after that. The bus
registers (``u_port``) take each nibble at the next edge, with
``port_update``, so nibble 0 reaches the pins 2 to 5 core cycles after the
edge that takes ``send``. Every register of ``out_top`` runs on ``clk`` and
is cleared by ``rst_n``, except the store, which is not reset.

SPI port (``spi_top``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``spi_sclk``, ``spi_csn``, ``spi_mosi``
     - in
     - pad signals, synchronized inside
   * - ``spi_miso``, ``spi_miso_en``
     - out
     - pad data and enable
   * - ``run``
     - out
     - CONTROL.RUN
   * - ``clear_counters``
     - out
     - one-cycle pulse in the cycle after the edge that applies CLEAR
   * - ``iterations[3:0]``
     - out
     - ITERATIONS, with 0 given as 1
   * - ``train_period[7:0]``, ``noise_var[15:0]``, ``pll_gains[15:0]``,
       ``doppler_gain[15:0]``, ``sync_tolerance[3:0]``
     - out
     - register fields
   * - ``busy``, ``channel_valid``, ``last_iterations[3:0]``
     - in
     - STATUS and LAST_ITER sources
   * - ``ev_block_done``, ``ev_overrun``, ``ev_sync_error``,
       ``ev_adc_timeout``, ``ev_window_error``
     - in
     - counter event pulses

TAP (``tap_top``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - TAP pins
   * - ``rst_n``
     - in
     - pad reset, asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - falling-edge registers
   * - ``test_mode``
     - out
     - ``test_mode_q``, static
   * - ``mbist_run``, ``mbist_invert``
     - out
     - run and invert bits, levels on ``tck``
   * - ``mbist_done``, ``mbist_fail[10:0]``
     - in
     - held status from the core, synchronized inside

BIST controller (``mbist_top``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``run``, ``invert``
     - in
     - run and invert bits from the TAP, synchronized inside
   * - ``seq_idle``
     - in
     - sequencer idle
   * - ``func_hold``
     - out
     - forces the functional memory enables low
   * - ``bist_en``
     - out
     - to every macro's BIST enable
   * - ``bist_samp_a0`` to ``bist_llr_b``
     - out
     - twelve BIST requests (``sram_req_t``). The 64-bit macros share one
       request per size group. The data bits are all equal, and the mask
       bits are tied high.
   * - ``samp_a0_rdata`` to ``work1_rdata``, ``llr_a_rdata``,
       ``llr_b_rdata``
     - in
     - wrapper read registers
   * - ``done``, ``fail[10:0]``
     - out
     - status, held until the next run
