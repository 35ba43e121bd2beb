Front end
=========

Three units carry the received samples from the ADC pads to the corrected
symbols in the spec pair. ``adc_top`` samples the ADC bus on ``adc_clk``,
assembles one frame of four complex samples per sample period and hands it to
the core clock. ``samp_top`` writes every frame into the sample ring, finds
the block boundaries from ``adc_sync`` and tells the sequencer when a block
can be processed. ``fe_top`` reads each hydrophone's window from the ring,
resamples it with a cubic Farrow interpolator, removes the carrier phase with
a decision-directed phase-locked loop and writes 4 x 256 symbols per
iteration into the spec pair.

All three run on the core clock ``clk`` except the capture half of
``adc_top``, which runs on ``adc_clk``. ``samp_top`` is always clocked,
``fe_top`` is behind the clock gate ``u_cg_fe``.

Complex values are 24 bits, the real part in bits 11:0 and the imaginary part
in bits 23:12, as in the system specification. In this document ``floor``
is the largest integer not above its argument, ``rnd(v, s)`` is round half up
of ``v / 2^s``, that is ``floor((v + 2^(s-1)) / 2^s)`` for ``s`` >= 1, and
``sat(v, w)`` saturates ``v`` to the range of a ``w``-bit two's complement
number.

ADC interface
-------------

Capture
~~~~~~~

Every rising edge of ``adc_clk`` samples ``adc_data`` and ``adc_sync`` into
input registers. The registered word is then given a word index from 0 to 7
(h0 I, h0 Q, h1 I, h1 Q, h2 I, h2 Q, h3 I, h3 Q). A word with ``adc_sync``
high gets index 0, and the capture becomes aligned. Every other word gets the
index after that of the word before it, counting modulo 8. Words that arrive
before the first ``adc_sync`` after the ADC domain reset are not aligned and
are discarded.

Words 0 to 6 are collected in a shift register. When word 7 arrives, the
complete frame (word w in bits 12w + 11 to 12w) and the sync flag of its
word 0 are loaded into the hold register, and the transfer toggle flips. An
``adc_sync`` on a word that would otherwise have index 1 to 7 discards the
partial frame and starts a new one with that word, so a frame is transferred
only if its eight words arrived in order after one ``adc_sync`` or after the
previous complete frame.

Crossing to the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The toggle passes through a two-stage ``clk_sync``. A change of the
synchronized toggle against its value in the cycle before is a frame event.
On a frame event the hold register is copied into ``frame_data`` and
``frame_sync``, and ``frame_valid`` is high for one cycle. ``frame_data`` and
``frame_sync`` then stay unchanged until the next frame event.

The hold register changes only on the ``adc_clk`` edge that flips the toggle,
and the next change is at least eight ``adc_clk`` periods (1,042 ns) later,
while the core side copies it between two and four core cycles after the flip.
The paths from the hold register to ``frame_data`` and ``frame_sync`` are
therefore timed with a maximum delay of one core clock period and no hold
requirement. A frame event follows about 120 core cycles after the previous
one.

Resets
~~~~~~

``adc_rst_n`` resets the capture half and ``rst_n`` the core half. Both are
asserted asynchronously.

An ADC domain reset alone clears the input registers, the word index, the
aligned flag and the toggle, and discards the partial frame. The core half
sees ``adc_rst_n`` through a two-stage ``clk_sync`` clocked by ``clk`` and
reset by ``adc_rst_n``, so frame events are blocked from the moment
``adc_rst_n`` falls until two core cycles after it rises. A toggle change
caused by the reset is absorbed in that time and gives no frame. After the
reset the first frame is the one that starts with the next ``adc_sync``.

A core reset alone clears the toggle synchronizer, the event detector,
``frame_valid`` and ``frame_sync``. The capture half goes on assembling
frames. Frame events are blocked in the first three cycles after ``rst_n``
rises, so a toggle value left from before the reset gives no frame. The first
frame after a core reset is the first one whose toggle flips after that.

The minimum length of each reset is two ``adc_clk`` periods for
``adc_rst_n`` and two core cycles for ``rst_n``. ``frame_data`` has no reset.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction and width
     - Clock
     - Description
   * - ``adc_clk``, ``adc_rst_n``
     - in
     - 
     - ADC word clock and its synchronized reset
   * - ``adc_sync``
     - in
     - ``adc_clk``
     - High on word 0 of the first frame of a block
   * - ``adc_data``
     - in [11:0]
     - ``adc_clk``
     - ADC word, two's complement
   * - ``clk``, ``rst_n``
     - in
     - 
     - Core clock and core reset
   * - ``frame_valid``
     - out
     - ``clk``
     - One-cycle pulse per frame
   * - ``frame_sync``
     - out
     - ``clk``
     - Word 0 of the frame carried ``adc_sync``
   * - ``frame_data``
     - out [95:0]
     - ``clk``
     - Word w in bits 12w + 11 to 12w

Sample ring control
-------------------

Ring writes
~~~~~~~~~~~

Every frame is written into the ring, whatever ``adc_sync`` and ``run`` do.
The write index ``W`` (10 bits, reset 0) is the ring index of the next
sample. The frame's four samples go to ring index ``W`` of each hydrophone,
that is to address ``W mod 512`` of the two macros of buffer a (``W`` < 512)
or b, and ``W`` then advances modulo 1,024. Each macro word is written whole
(``bm`` all ones) with lane a (bits 23:0) the even hydrophone, lane b
(bits 47:24) the odd one and bits 63:48 zero.

A frame with ``frame_valid`` high in cycle t is written as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - ``frame_valid`` high. At the end of the cycle ``W``, the block
       records and the history count are updated, and ``block_end`` and
       ``sync_error`` are set for cycle t + 1.
   * - t + 1
     - ``wr_next[m]`` high for the two macros of the buffer being written
   * - t + 2
     - The front end's request register holds no read of those macros
   * - t + 3
     - The request registers of those macros hold the write

Macro m is numbered 0 for ``u_samp_a0``, 1 for ``u_samp_a1``, 2 for
``u_samp_b0`` and 3 for ``u_samp_b1``, as in the system specification.
``samp_top`` reads ``frame_data`` in cycle t + 2, which ``adc_top`` keeps
stable until the next frame.

Front-end reads
~~~~~~~~~~~~~~~

The front end reads the ring through ``samp_top`` in two groups, group 0
(hydrophones 0 and 1, macros 0 and 2) and group 1 (hydrophones 2 and 3,
macros 1 and 3). A read of ring index r in group g uses macro
``2 r[9] + g`` at address ``r mod 512``. When ``samp_rd_en[g]`` is high in
cycle c, ``samp_top`` places the read in that macro's request register in
cycle c + 1 and returns bits 47:0 of the word on ``samp_rd_data<g>`` in
cycle c + 5. ``samp_rd_data<g>`` holds its value until the next read of the
group returns. A read that the front end places in the cycle after
``wr_next[m]`` is high for its macro is lost, which the front end must
avoid. Requests of macros that are neither written nor read are
``SRAM_IDLE``.

Block boundaries
~~~~~~~~~~~~~~~~

A block is 512 consecutive samples starting at a sample that carried
``adc_sync``. Its start ``B`` is that sample's ring index, and the offset of
a sample in the block is its ring index minus ``B`` modulo 1,024. The next
block's sync is expected at offset 512, and Doppler moves it by a fraction of
a sample per block, so a sync at offsets ``512 - T`` to ``512 + T``, with
``T = sync_tolerance``, marks a valid boundary. The difference between the
two starts is taken into account by the front end's positions.

The unit keeps two records besides the taken block: the open block (the
newest block start, still waiting for its boundary) and the waiting block
(a complete block not yet taken by the sequencer). A record holds the start
``B``, a flag ``follows`` (the block started at a valid boundary), the start
of the block before it ``pred`` (used only with ``follows``) and the history
count ``H``, the number of samples written since reset before ``B``,
saturated to 31.

For each sample written while ``run`` is high, with ``o`` the offset of the
sample in the open block, the rules are applied in this order:

1. The sample carries ``adc_sync`` and the open block exists with
   ``512 - T`` <= ``o`` <= ``512 + T``. This is a valid boundary. If
   ``o`` <= 511 the open block becomes the waiting block now. The new open
   block starts at this sample with ``follows`` = 1 and ``pred`` the old
   start.
2. The sample carries ``adc_sync`` and the open block exists with
   ``o`` < ``512 - T``. This is a sync error. The open block is discarded,
   ``sync_error`` pulses, and a new open block starts at this sample with
   ``follows`` = 0.
3. The sample carries ``adc_sync`` and no open block exists. A new open
   block starts at this sample with ``follows`` = 0.
4. The sample carries no sync and ``o`` = 511. The open block becomes the
   waiting block and stays open for its boundary.
5. The sample carries no sync and ``o`` = ``512 + T``. The boundary is
   missing. ``sync_error`` pulses and no block is open until the next
   ``adc_sync``. The waiting block is not affected.

A block that becomes the waiting block replaces the one waiting, which is
then lost. The sequencer takes every block long before that can happen.
``block_end`` pulses when the sample at offset 511 of the waiting block is
written, which is in the same cycle as rule 4 or up to ``T`` - 1 samples
after rule 1. While ``run`` is low no block is open or waiting,
``block_ready`` is low, and samples are still written, so that the first
block after ``run`` rises has samples before its start.

These rules keep the good block in front of every error. A sync error
discards only the open block, never the waiting one, and samples are always
written in sequence, so a discarded partial block moves nothing.

Readiness
~~~~~~~~~

The waiting block is ``linked`` when it has ``follows`` = 1 and its ``pred``
equals the start of the block taken last (no block has been taken since
reset counts as not linked). The front end then continues its positions from
that block. Its window reaches offset ``need``:

* if linked, ``need = min(D, 531)``, where ``D`` is ``fe_reach - B`` modulo
  1,024, taken as a signed offset from -256 to 767;
* if not linked, ``need = 515``.

``fe_reach`` is the front end's reach for a linked block (see
`End of block`_). 531 and 515 are the largest offsets that a saturated or a
reset position can reach.

With ``L`` the offset of the last written sample (``W - 1 - B`` modulo
1,024), the waiting block becomes ready when ``block_end`` has been seen for
it and either ``L`` >= ``need`` or no frame has arrived for 480 cycles (four
sample periods, which happens when the ADC clock stops after the last block
of a transmission). A frame is transferred at the rising edge of ``adc_clk``
after the one that samples its last word, so the clock may stop only after
that edge. In the second case, if ``L`` < ``need``, ``adc_timeout``
pulses. ``L`` at that moment is latched as the block's last valid offset,
and the front end reads every sample beyond it as zero. The test is made in
every cycle from the registered state, so ``block_ready`` rises at the
earliest in cycle t + 2 for the frame of cycle t that completes the window.
The idle count is the number of cycles since the last frame, saturated at
480. For a last frame in cycle t it reaches 480 in cycle t + 481, and
``block_ready`` rises in cycle t + 482.

``block_ready`` stays high until ``block_take``. A pulse of ``block_take``
while ``block_ready`` is high moves the waiting block to the taken block, and
``block_ready`` is low in the next cycle. A pulse while ``block_ready`` is low
is ignored. The taken block drives the outputs below until the next take.

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Value for the taken block
   * - ``blk_start``
     - 10
     - Start ``B``
   * - ``blk_linked``
     - 1
     - ``linked`` at the take
   * - ``blk_last``
     - 10
     - Last valid offset ``L`` latched when the block became ready
   * - ``blk_history``
     - 5
     - History count ``H``

Window limits
~~~~~~~~~~~~~

The front end keeps each start position between -16 and +16 samples from the
block start (see `Window clamp`_), so a window covers offsets -17 to 531.
Processing starts at the earliest when offset ``need`` is written, at most 20
sample periods after the block end. The lowest tap, at offset -17, is
overwritten when offset 1,007 is written. The sequencer must therefore end the
front end's last run of a block within 495 sample periods (59,400 cycles) of
the cycle in which its ``block_end`` pulses, which its deadline rule does.

Resets
~~~~~~

``samp_top`` has only the core reset. It clears ``W``, the history count, all
records, the idle count, the read tracking, the taken block outputs and every
pulse. A frame in the write pipeline is lost. The ring contents are kept, but
the history count makes the front end read every sample written before the
reset as zero. Frames and ``block_take`` are ignored while ``rst_n`` is low.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction and width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and reset
   * - ``frame_valid``, ``frame_sync``, ``frame_data``
     - in, in, in [95:0]
     - Frames from ``adc_top``
   * - ``run``
     - in
     - CONTROL.RUN
   * - ``sync_tolerance``
     - in [3:0]
     - SYNC_TOLERANCE, read when a sync arrives and at every sample
   * - ``samp_a0_req`` .. ``samp_b1_req``
     - out ``sram_req_t``
     - Requests of macros 0 to 3
   * - ``samp_a0_rdata`` .. ``samp_b1_rdata``
     - in [63:0]
     - Read data of macros 0 to 3
   * - ``block_ready``
     - out
     - A waiting block can be processed
   * - ``block_end``
     - out
     - One-cycle pulse, offset 511 of the waiting block written
   * - ``block_take``
     - in
     - One-cycle pulse from the sequencer
   * - ``sync_error``, ``adc_timeout``
     - out
     - One-cycle pulses for the counters
   * - ``samp_wr_next``
     - out [3:0]
     - Write of macro m in two cycles
   * - ``samp_rd_en``
     - in [1:0]
     - Read request of group g
   * - ``samp_rd_addr0``, ``samp_rd_addr1``
     - in [9:0]
     - Ring index of the read of group 0 and 1
   * - ``samp_rd_data0``, ``samp_rd_data1``
     - out [47:0]
     - Read data of group 0 and 1, lane a in bits 23:0
   * - ``blk_start``, ``blk_linked``, ``blk_last``, ``blk_history``
     - out [9:0], out, out [9:0], out [4:0]
     - Taken block
   * - ``fe_reach``
     - in [9:0]
     - Front end's reach for a linked block

Every output is registered.

Front end
---------

The front end runs once in each iteration of a data block and twice for a
training block. In a run it produces
output n = 0 to 255 of each hydrophone h = 0 to 3 in the order
(n, h) = (0, 0), (0, 1), (0, 2), (0, 3), (1, 0) and so on, one issue per
cycle unless a window is not filled. Each hydrophone has its own loop state,
which steps once per output.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - Position ``p`` (relative to ``blk_start``)
     - 32-bit signed, 11 integer and 21 fraction bits
     - 2^-21 sample
   * - Stored start position ``A`` (ring index)
     - 10-bit unsigned integer and 21-bit fraction
     - 2^-21 sample
   * - Rate offset ``rho``, rate ``r = 1 + rho 2^-21``
     - 15-bit signed
     - 2^-21
   * - Phase ``theta``
     - 20-bit unsigned, modulo 2^20
     - 2^-20 cycle
   * - Frequency ``omega``
     - 16-bit signed
     - 2^-20 cycle per symbol
   * - Error ``e``
     - 17-bit signed
     - integer
   * - Interpolated sample ``V`` (1.5 times the sample)
     - 13-bit signed, per part
     - 2/3 ADC LSB
   * - Output ``y``
     - 12-bit signed, per part
     - integer
   * - Decision ``d``
     - 6-bit signed, per part
     - integer

Loop state
~~~~~~~~~~

Each hydrophone has a start state, kept from block to block, and a working
state used inside a run.

.. list-table::
   :header-rows: 1

   * - Start state
     - Reset
     - Working state at the start of every run
   * - ``A_h``
     - 0
     - ``p_h(0) = sat_p(A_h - blk_start)`` if ``blk_linked``, else 0
   * - ``theta_h``
     - 0
     - ``theta_h(0) = theta_h``
   * - ``omega_h``
     - 0
     - ``omega_h(0) = omega_h``
   * - ``rho_h``
     - 0
     - ``rho_h`` for the whole run

``A_h - blk_start`` is formed from the 10-bit integer parts modulo 1,024,
taken as a signed value from -512 to 511, with ``A_h``'s fraction appended.
``sat_p`` saturates the result to the range -16 to 16 - 2^-21. The start state
changes only at the end of a run with ``last_iter`` high, so every iteration
of a data block starts from the same state, and at the end of a pull-in run
(see `Training runs`_). Every taken block must get exactly one run with
``last_iter`` high, because ``blk_linked`` assumes that the front end's start
state belongs to the block taken before.

Window clamp
~~~~~~~~~~~~

When ``sat_p`` changes the position of at least one hydrophone, the window
was further from the block start than the ring covers. The position is used
as saturated, and ``window_error`` pulses once in the second cycle of each
run with ``pull_in`` low and either ``first_iter`` or ``train`` high. An unlinked block starts at position 0
without an error.

Positions and taps
~~~~~~~~~~~~~~~~~~

Output n of hydrophone h is taken at position
``p_h(n) = p_h(0) + n s_h``, with the step ``s_h = 2^22 + 2 rho_h`` LSB
(two samples times the rate). The position register accumulates the step
exactly. With ``i = floor(p_h(n))`` and ``mu`` the top seven fraction bits
(``m = p_h(n)[20:14]``, truncated), the taps are the samples at offsets
``i - 1``, ``i``, ``i + 1`` and ``i + 2`` from ``blk_start`` (ring index
modulo 1,024), named ``x_m1``, ``x_0``, ``x_1``, ``x_2``. A tap at an
offset above ``blk_last`` or below ``-blk_history`` is zero.

Interpolation
~~~~~~~~~~~~~

The interpolator evaluates the cubic Lagrange polynomial through the four
taps at ``mu = m / 128`` in the Farrow form. The coefficients are formed six
times scaled, so that they are integers, and rounded to quarters, because the
output keeps only about one tap LSB. For each of the real and imaginary
parts:

.. code-block:: text

   b3 = rnd(-x_m1 + 3 x_0 - 3 x_1 + x_2, 2)        13-bit signed
   b2 = rnd(3 x_m1 - 6 x_0 + 3 x_1, 2)             14-bit signed
   b1 = rnd(-2 x_m1 - 3 x_0 + 6 x_1 - x_2, 2)      14-bit signed
   b0 = rnd(6 x_0, 2)                              13-bit signed
   g2 = b2 + rnd(m b3, 7)                          14-bit signed
   g1 = b1 + rnd(m g2, 7)                          14-bit signed
   V  = b0 + rnd(m g1, 7)                          13-bit signed

``V`` is 1.5 times the interpolated sample. The widths hold every value for
12-bit taps, so nothing saturates. The largest sum of the magnitudes of the
Lagrange weights is 1.25 (at ``mu`` = 0.5), and the largest ``|V|`` for
full-scale taps is 3,840. Against exact Lagrange interpolation the roundings
add an error of 0.44 tap LSB rms. The truncation of ``mu`` to seven bits
limits the timing resolution to 1/128 sample.

Phase rotation and output
~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO table has 128 entries
``Q(j) = round(683 sin(2 pi (j + 0.5) / 512))``, j = 0 to 127, 10 bits
unsigned (no entry is a tie). The phase index is ``k = theta_h(n)[19:11]``
(truncated), with quadrant ``q = k[8:7]`` and ``j = k[6:0]``, and stands for
the angle ``2 pi (k + 0.5) / 512``. The cosine ``C`` and sine ``S`` are:

.. list-table::
   :header-rows: 1

   * - q
     - C
     - S
   * - 0
     - Q(127 - j)
     - Q(j)
   * - 1
     - -Q(j)
     - Q(127 - j)
   * - 2
     - -Q(127 - j)
     - -Q(j)
   * - 3
     - Q(j)
     - -Q(127 - j)

The output is the interpolated sample rotated by ``exp(-j theta)``:

.. code-block:: text

   y_re = rnd(V_re C + V_im S, 11)
   y_im = rnd(V_im C - V_re S, 11)

The sums are exact, so any arrangement of the products (the unit uses three)
gives the same ``y``. The gain from a tap to ``y`` is 1.5 x 683 / 2048 =
0.5002. With ``|V|`` at most 3,840 per part and ``|(C, S)|`` at most 683.5,
``|y|`` stays below 1,814, so ``y`` fits 12 bits for every full-scale input
and needs no saturation.

Decisions
~~~~~~~~~

The decision ``d(n)`` is the same for the four hydrophones. Its magnitude is
about ``11 sqrt(2)`` in every mode.

* ``train`` high: the training symbol. The training sequence is the Chu
  sequence ``t[n] = exp(j pi n^2 / 256)``, n = 0 to 255, so symbol n has
  phase index ``c = n^2 mod 512`` on a 512-point circle. The loop uses the
  table ``T(j) = round(11 sqrt(2) sin(2 pi j / 512))``, j = 0 to 128
  (values 0 to 16, no ties), with ``c = 128 q + j``:
  ``d = (T(128 - j), T(j))`` for q = 0, ``(-T(j), T(128 - j))`` for q = 1,
  ``(-T(128 - j), -T(j))`` for q = 2 and ``(T(j), -T(128 - j))`` for q = 3.
* ``train`` low and ``first_iter`` high: the hard decision of the output
  itself, ``d = (11 sgn(y_re), 11 sgn(y_im))`` with ``sgn(0) = +1``.
* otherwise: the QPSK point of the decoder LLRs. Channel positions 2n and
  2n + 1 carry code bits ``j_re = deinterleave(2n)`` and
  ``j_im = deinterleave(2n + 1) = j_re + 16``. Code bit j is in ``u_llr``
  word ``256 + floor(j / 2)``, bits 7:0 for even j and 15:8 for odd j. An
  LLR with its sign bit clear (including 0) is bit value 0 and gives +11, a
  negative LLR gives -11, so ``d = (+-11, +-11)``.

Loop update
~~~~~~~~~~~

The error of output n is ``e(n) = y_im(n) d_re(n) - y_re(n) d_im(n)``,
exact (at most 58,048 in magnitude). The gains come from PLL_GAINS, sampled
at ``start``:

.. code-block:: text

   kp(e) = 0 if KP = 15, else rnd(8 e, KP)
   ki(e) = 0 if KI = 15, else rnd(e, KI)

with ``rnd(v, 0) = v``. The proportional gain thus runs from 8 (KP = 0) to
2^-11, the integral gain from 1 to 2^-14.

Because of the pipeline, the update made at output n uses the error of the
output before. With ``e(-1) = 0``, for n = 0 to 255:

.. code-block:: text

   output n uses theta_h(n)
   omega_h(n + 1) = sat(omega_h(n) + ki(e(n - 1)), 16)
   theta_h(n + 1) = (theta_h(n) + omega_h(n) + kp(e(n - 1))) mod 2^20

``kp`` and ``ki`` are computed at full width, and ``kp`` is added modulo
2^20. The error of output 255 is not used.

End of block
~~~~~~~~~~~~

At the end of a run with ``last_iter`` high, the start state of each
hydrophone takes the state for output 256 (in a training block with the
first run's phase and frequency, see `Training runs`_):

.. code-block:: text

   A_h     = blk_start + p_h(256)               integer part modulo 1,024, fraction kept
   theta_h = theta_h(256)
   omega_h = omega_h(256)
   rho_h   = sat(floor(omega_h(256) G / 2^13), 15)

``p_h(256) = p_h(0) + 512 r_h`` is the position of the first symbol of the
next block, measured from this block's start. The next block's start
position ``A_h - blk_start`` then differs from it by the block start shift.
G is DOPPLER_GAIN as a signed 16-bit number. ``rho_h`` uses the new
frequency only, so G = 0 keeps the rate at 1.0.

The reach offered to ``samp_top`` for the next block, if it is linked, is

.. code-block:: text

   fe_reach = (blk_start + max_h (floor(p_h(256) + 510 r_h') + 2)) mod 1024

where ``r_h'`` is the new rate, ``510 r_h'`` is exact in 2^-21 units
(``510 2^21 + 510 rho_h``), and the maximum is taken over the offsets before
the ring index is formed. ``fe_reach`` resets to 0 and changes only here.

Training runs
~~~~~~~~~~~~~

A training block gets two runs against the training symbols, the first with
``pull_in`` high and ``last_iter`` low, the second with ``pull_in`` low and
``last_iter`` high. The error is proportional to the sine of the phase error,
so a loop that starts near pi from the carrier phase takes up to about 90
symbols to lock, and outputs taken during that transient would carry it into
the channel estimates. The first run therefore only pulls the loop in. At its
end ``theta_h`` and ``omega_h`` of each hydrophone's start state take
``theta_h(256)`` and ``omega_h(256)``, and ``A_h`` and ``rho_h`` keep their
values. Each hydrophone also keeps ``theta_h(128)``, the phase that its
output 128 uses (the front end keeps it in every run, and only the second
training run reads it). The second run starts from the phase set back over
the block:

.. code-block:: text

   theta_h(0) = (2 theta_h(128) - theta_h(256)) mod 2^20
   omega_h(0) = omega_h(256)

with the first run's phases. ``theta_h(256) - theta_h(128)`` is the phase that
the loop advanced over outputs 128 to 255, when it has locked, and twice that
is the phase that the locked loop advances over the block: ``omega_h`` plus
the proportional term ``kp(e)`` a symbol. The second run therefore starts at
output 0 with about the phase and frequency of the locked loop for every gain
setting under which the loop locks within the first 128 outputs, a first-order
loop (KI = 15) or a slow integrator included, where the proportional term
carries part or all of a carrier offset. A loop that still rings at output 128
gives a less exact start, off by about twice its error there. At the reset
gains, outputs of about 280 and carrier offsets up to 1 kHz (see
`Registers`_), the second run starts more than 0.1 rad from the carrier phase
from start phases beyond 0.6 to 0.8 rad with no offset, and beyond 0.2 to 1.3
rad at 1 kHz, depending on the signs of the offset and the phase. The start
error grows with the start phase, to 0.89 rad from 3.1 rad with no offset and
1.08 rad at most at 1 kHz. From start phases within 2.4 rad the outputs are
back within 0.1 rad by output 25. From 2.5 rad to pi they stay more than 0.1
rad off up to output 27 at some phases and up to outputs 64 to 120 at others,
and ring by up to 0.18 rad after output 32. These figures are the project's
front end model's for a training block without noise, at start phases 0.1 rad
apart.

The second run's outputs replace the first run's in the spec pair and go to
the combiner's training pass. At its end ``A_h``, ``rho_h`` and
``fe_reach`` are updated as in `End of block`_, with the first run's
``omega_h(256)`` in place of the second run's, and ``theta_h`` and
``omega_h`` keep the first run's values. The next block therefore starts
from the state that the first run reached, as it would after a single run
from the same start.

Ring reads
~~~~~~~~~~

Each hydrophone has an eight-entry tap queue holding the samples from offset
``i - 1`` of its next output upward. The fetch logic of a group issues at most
one ring read per cycle. A read of the ring index that both hydrophones of
the group need next fills both queues. Otherwise the hydrophone with the
smaller number of queued and requested samples is served. Nothing is read in
a cycle in which ``samp_wr_next`` is high for the macro of the read. A sample
that must be zero (above ``blk_last`` or below ``-blk_history``) is not read
from the ring and enters the queue as zero, in order with the reads.

An output is issued when its hydrophone's queue holds its four taps and, in a
run with LLR decisions, the decision of its symbol has arrived. Otherwise the
issue waits, and the next hydrophone in the order waits behind it. The outputs
and the loop do not depend on these waits.

Each symbol's LLR words are read on both ports of ``u_llr`` at once
(``llr_a_req`` for ``j_re`` and ``llr_b_req`` for ``j_im``) into a
four-entry decision queue, ahead of the outputs.

Outputs
~~~~~~~

Output n of hydrophone h is written to the spec pair in the pair layout:
macro ``pair_bank(n)``, address ``{q, n[7:1]}`` with ``q = h / 2``, lane
``h mod 2``. Each output is one write. ``bm`` covers bits 23:0 for lane a
and bits 63:24 for lane b, and ``din`` has ``y`` in both lanes and zero in
bits 63:48. At most one write is issued per cycle.

Run sequence and timing
~~~~~~~~~~~~~~~~~~~~~~~

After ``start`` the working state is loaded, the fetch logic starts, and the
first issue follows as soon as the first queue holds four taps, about ten
cycles later. For a ``start`` in cycle s, the first ring reads are requested
in cycle s + 3 and ``window_error`` is high in cycle s + 2. An output issued
in cycle c has its write in the request register in cycle c + 8. Its loop
update is made in cycle c + 5 and its error is ready in cycle c + 9, in time
for the hydrophone's next output, which reaches the update stage in cycle
c + 9 at the earliest. ``done`` is high in the cycle after the last write.
With ``last_iter`` high, the end-of-block state is computed after the last
write, one hydrophone after the other, and ``done`` follows 37 cycles
later. A pull-in run ends as a run without ``last_iter``, and its end state
is written at the closing edge of the cycle in which ``done`` is high.
``window_error`` and ``done`` are registered pulses, and the clock must run
for one cycle after ``done``. Every memory request is ``SRAM_IDLE`` while the
unit is not running.

A run takes 1,024 issue cycles, about 20 cycles to start and drain the
pipeline and 37 more with ``last_iter``. When the two hydrophones of a group
read the same ring indices, the fetch uses about half of the group's read
cycles. When they differ, each group needs about 2 x 515 reads, which, with
the cycles lost to ring writes, lengthens the run by up to about 15 cycles.
The unit testbench measures 1,044 cycles for a run and 1,081 to 1,082 for a
run with ``last_iter``, within the 1,100-cycle budget.

Resets
~~~~~~

``rst_n`` clears the start state, the kept ``theta_h(128)``, ``fe_reach``,
the run state and all requests. A reset during a run abandons it without ``done``. ``start`` is
ignored while ``rst_n`` is low.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction and width
     - Description
   * - ``clk``, ``rst_n``, ``start``, ``done``
     - in, in, in, out
     - Step handshake
   * - ``train``, ``pull_in``, ``first_iter``, ``last_iter``
     - in
     - Context, stable from ``start`` to ``done``
   * - ``spec0_req``, ``spec1_req``
     - out ``sram_req_t``
     - Output writes
   * - ``llr_a_req``, ``llr_b_req``
     - out ``sram_req_t``
     - Decoder LLR reads
   * - ``llr_a_rdata``, ``llr_b_rdata``
     - in [15:0]
     - LLR read data
   * - ``pll_gains``, ``doppler_gain``
     - in [15:0]
     - PLL_GAINS and DOPPLER_GAIN, sampled at ``start``
   * - ``window_error``
     - out
     - One-cycle pulse
   * - ``samp_wr_next``
     - in [3:0]
     - From ``samp_top``
   * - ``samp_rd_en``, ``samp_rd_addr0``, ``samp_rd_addr1``
     - out [1:0], out [9:0], out [9:0]
     - Ring reads
   * - ``samp_rd_data0``, ``samp_rd_data1``
     - in [47:0]
     - Ring read data
   * - ``blk_start``, ``blk_linked``, ``blk_last``, ``blk_history``
     - in
     - Taken block
   * - ``fe_reach``
     - out [9:0]
     - Reach for a linked next block

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
     - Reset
   * - PLL_GAINS
     - [3:0] KP, [7:4] KI, [15:8] stored and read back, no effect
     - Proportional and integral gains as in `Loop update`_
     - 0x0052 (KP = 2, gain 2, and KI = 5, gain 2^-5)
   * - DOPPLER_GAIN
     - [15:0] G, signed
     - Rate offset per unit of frequency, ``rho = G omega / 2^13``
     - 0x0000 (fixed rate 1.0)

A carrier offset of ``omega`` comes with a time scale of
``r - 1 = -omega 2^-20 f_sym / f_c``, so for a down-converter without
spectral inversion ``G = -2^14 f_sym / f_c``, about -7,864 for a 1 MHz
carrier at 480 kbaud. G covers carriers from 240 kHz upward. The rate
saturates at ``1 +- 2^-7``.

The loop gain is proportional to the output magnitude. With outputs of about
280 in magnitude, the reset gains pull in a carrier offset of 1 kHz and any
start phase within the pull-in run of one training block and leave about 0.05 rad of phase
jitter at 28 dB SNR. Larger signals need a larger KP and KI in proportion.
