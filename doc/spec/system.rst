System
======

Honeyguide-TEQ is the receive baseband of a short-range underwater acoustic
modem. It takes complex baseband samples from four hydrophones at two samples
per symbol, equalizes and decodes each 256-symbol QPSK block over several
turbo iterations, and sends the 252 decoded information bits of each data
block out as 63 nibbles with a forwarded clock. The code is the 16-state
rate-1/2 convolutional code with generators 23 and 35 (octal), terminated
with four tail bits.

The RTL top is ``teq_chip`` (pads) around ``teq_core`` (all logic and
macros). The chip is one flat implementation level.

Block timing
------------

A block is 512 samples per hydrophone (256 symbols at two samples per symbol,
960 kS/s), which is 61,440 core cycles. The core clock is 120 times the
sample rate, so one sample frame (four complex samples) arrives every 120
core cycles.

Each data block runs up to ``ITERATIONS`` iterations (reset value 5). One
iteration runs these steps in turn. The cycle figures are the budget for two
butterflies.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Reads
     - Writes
     - Budget (cycles)
   * - Soft-symbol mapper (not in the first iteration)
     - ``map_``
     - llr (decoder half)
     - work (soft region)
     - 260
   * - Soft-symbol FFT (not in the first iteration)
     - ``fft_``
     - work, spec
     - work, spec
     - 560
   * - Front end, 4 x 256 outputs
     - ``fe_``
     - samples, llr (decoder half)
     - spec
     - 1,100
   * - Hydrophone FFTs, two pairs
     - ``fft_``
     - spec, work (scratch region)
     - spec, work (scratch region)
     - 2,150
   * - Combiner
     - ``mmse_``
     - spec, chest, work (soft region)
     - work (soft region); chest in a training block
     - 1,100
   * - IFFT of the equalized block
     - ``fft_``
     - work, spec
     - work, spec
     - 560
   * - Demapper and deinterleaving
     - ``demap_``
     - work (soft region)
     - llr (equalizer half)
     - 280
   * - BCJR forward and backward recursions
     - ``bcjr_``
     - llr (equalizer half), work
     - work, llr (decoder half), decision store
     - 560
   * - Sequencer turnaround
     - ``seq_``
     -
     -
     - 200

A training block runs the front end twice against the known training
symbols, first to pull the phase-locked loop in and then for the outputs,
followed by the hydrophone FFTs and a channel-estimation pass of the
combiner, which writes the channel estimates. It is not decoded and gives no
output.

The first iteration of a data block skips the mapper and the soft-symbol FFT.
The combiner then uses zero mean and unit variance, and the front end's loop
uses its own hard decisions. Nothing left from the previous block is read.

Step handshake
--------------

Every processing unit has the same handshake with the sequencer. ``start`` is
a one-cycle pulse. The context inputs (``train``, ``pull_in``,
``first_iter``, ``last_iter``, and the FFT's ``mode``) are stable from the cycle of
``start`` until ``done``. ``done`` is a one-cycle registered pulse after the
unit's last memory write has been issued. The sequencer waits at least four
cycles after ``done`` before the next step starts, so that the last write has
reached the macro. A unit drives ``SRAM_IDLE`` on every memory request output
while it is not running. The sequencer gates the clock of each idle unit and
enables it two cycles before ``start``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_samp_a0``, ``u_samp_a1``, ``u_samp_b0``, ``u_samp_b1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Sample ring. Ring index r (0 to 1023) of hydrophone h is in buffer
       a (r < 512) or b, macro ``*0`` for hydrophones 0 and 1 and ``*1`` for
       2 and 3, address r mod 512, lane h mod 2.
   * - ``u_spec0``, ``u_spec1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Corrected symbols, then their spectra, in the pair layout.
   * - ``u_chest0``, ``u_chest1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Channel estimates. Bin k of hydrophones 0 and 1 at ``u_chest0``
       address k, of 2 and 3 at ``u_chest1`` address k.
   * - ``u_work0``, ``u_work1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Scratch region (addresses 0 to 127) for the hydrophone FFTs. Soft
       region (128 to 191) for the soft-symbol vector, its spectrum, the
       equalized spectrum and the equalized block, in the single layout.
       BCJR forward metrics at address t (all 256 addresses), states 0 to 7
       in ``u_work0`` and 8 to 15 in ``u_work1``, 8 bits each, state s in
       bits 8(s mod 8) + 7 to 8(s mod 8).
   * - ``u_llr``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - Equalizer LLRs at address t (0 to 255) and decoder LLRs at 256 + t.
       Code bit 2t in bits 7:0 and code bit 2t + 1 in bits 15:8.

A complex value is 24 bits, the real part in bits 11:0 and the imaginary part
in bits 23:12, each 12-bit two's complement. A 64-bit word holds lane a in
bits 23:0 and lane b in bits 47:24. Bits 63:48 are written as zero except in
the chest macros.

Pair layout. Entry i (0 to 255) of hydrophones 2q (lane a) and 2q + 1
(lane b) is in macro ``pair_bank(i)`` (the parity of i), at address
``{q, i[7:1]}``. Entries i and i + span never share a macro.

Single layout. A vector v of 256 entries occupies 128 words. Word i (0 to
127) holds v[i] in lane a and v[i + 128] in lane b, in macro
``single_bank(i)`` (the parity of i[6:0]) at address ``base + i[6:1]``. The
soft region has ``base = 128``.

The FFT engine takes its input vectors in natural order and leaves its
output in natural order in the same place and layout. Its inverse transform
uses the conjugate twiddles. Both report one block exponent for each
transform.

Memory ports
------------

Each unit drives one ``sram_req_t`` for each macro port that it uses, from
registers. The core selects the request of the unit that owns the current
step and registers it at the macro pins. Read data is registered at the macro
pins and is seen by the unit three cycles after the cycle in which its request
register holds the read. A write takes effect for a read issued two or more
cycles after it. The bit mask ``bm`` is set for each bit to be written.

Both ports of ``u_llr`` can read or write. A unit never writes one address from
both ports in one cycle, and never reads and writes one address in one cycle,
since the macro leaves the result undefined.

The sample ring is written by ``samp_`` and read by ``fe_`` through
``samp_``. A sample write has priority. ``samp_`` raises
``wr_next[m]`` for macro m (0: ``u_samp_a0``, 1: ``u_samp_a1``,
2: ``u_samp_b0``, 3: ``u_samp_b1``) in the cycle before it writes that macro,
and the front end must not request a read of that macro in the next cycle.

Interleaver
-----------

Code bit j (0 to 511, j = 2t + b for trellis step t and output bit b) is sent
at channel position ``interleave(j) = 32 (j mod 16) + floor(j / 16)``.
Channel symbol n carries position 2n on its real part and 2n + 1 on its
imaginary part. Bit value 0 maps to +1 and 1 to -1, and a symbol is
``(x_re + j x_im) / sqrt(2)``. An LLR is positive for bit value 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - pad ``clk``
     - 8.680 ns, 40 ns in shift
     - all
   * - ``adc_clk``
     - pad ``adc_clk``
     - 130.208 ns, 40 ns in shift
     - all
   * - ``clk_div4``
     - divider of ``clk``, behind the test clock mux
     - 34.722 ns
     - func, mbist, jtag
   * - ``out_clk``
     - forwarded on pad ``out_clk`` from the ``clk_div4`` tree
     - 34.722 ns
     - func, mbist, jtag
   * - ``tck``
     - pad ``tck``
     - 100 ns
     - all

No register runs on ``clk_div4``. The output stage runs on ``clk`` and loads
in the core cycle that ends as ``clk_div4`` rises, and the ``clk_div4`` tree
feeds only the ``out_clk`` pad. In test mode the clock mux forwards ``clk``
on ``out_clk``. Release 1.0 clocked the output stage by ``clk_div4``. Apart
from ``clk_div4`` and ``out_clk``, which derive from ``clk``, every pair of
clocks is asynchronous and crosses through a synchronizer.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each of the core and ADC domains, and the output logic belongs
to the core domain. In test mode a bypass mux in each synchronizer passes
``rst_n`` straight through. ``trst_n`` resets the TAP alone and is held low
at power-up, since the TAP has no power-up reset of its own. ``rst_n`` also
clears the TAP's test-control register. The minimum lengths and what each
reset alone does are given in the interface specification.

Sequencer
---------

The sequencer takes a block when ``CONTROL.RUN`` is set, the sample ring
reports the block ready and no memory BIST runs. It then runs the block's
steps in the order of the table above and returns to idle after the output of
a data block has left, or after the combiner pass of a training block. The
BIST controller accepts a start only in a cycle in which the sequencer is
idle and no block is ready, so a take and a BIST start never fall in one
cycle.

A block trains when it is the first block taken after ``RUN`` rises, or when
``TRAIN_PERIOD``, as it stands in the cycle of the take, is above 0 and at
least that many data blocks have been taken since the last training block.
Every other block is a data block. The count of data blocks since the last
training block saturates at 255.

The iteration count of a data block is fixed when the block is taken. The
requested count is ``ITERATIONS`` (0 is taken as 1). The allowed count is the
largest n (1 to 15) for which a + n B + 300 <= 61,440, where a is the number
of core cycles counted from 0 in the cycle after ``block_end`` pulses for the
block (its sample at offset 511 written) to the cycle in which the sequencer
takes it, B = 10,000 is the longest iteration, and 300
cycles cover the output and the pipeline. At least one iteration always runs.
The block runs the smaller of the two counts, and when the allowed count is
the smaller one ``OVERRUNS`` counts the block. ``last_iter`` is high during
the final iteration of each data block and during a training block from its
second front-end run on. ``first_iter`` is high during the first iteration
of a data block and during the whole of a training block, and ``pull_in``
during the first front-end run of a training block.

Each step is prepared by two cycles with the unit's clock enabled, then
``start``, and after ``done`` four more cycles with the clock enabled before
the next step is prepared. ``LAST_ITER`` takes the completed iteration count
when the output of a data block starts, and ``BLOCKS`` counts the block when
its output has left.
