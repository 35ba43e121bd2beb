FFT engine
==========

The FFT engine ``fft_top`` (instance ``u_fft``) computes the 256-point
transforms of an iteration in block floating point. It is a radix-2
decimation-in-time engine with ``FFT_BUTTERFLIES`` butterflies (2 as
planned, 1 accepted) that works between the spec pair (``u_spec0``,
``u_spec1``) and the work pair (``u_work0``, ``u_work1``). In every cycle of
a stage it reads one word from each macro of one pair and writes one word to
each macro of the other pair, and the next stage runs in the other
direction. A word holds two complex values (lanes a and b), so the two
butterflies work on both lanes in the same cycle.

Input and output are in natural order, in the layouts of the system
specification (pair layout and single layout). The first stage reads its
operands at bit-reversed indices, and every stage writes in place, so the
last stage leaves the output in natural order. The butterfly multiplies
before it adds, which keeps the read data, the operand select and one 12 by
12 bit multiplier in one clock cycle.

.. list-table:: Modes
   :header-rows: 1

   * - ``mode``
     - Transforms
     - Data, in and out
     - Scratch
     - Cycles, start to done
   * - ``FFT_HYDROPHONES``
     - Four forward, as two passes (q = 0, then q = 1)
     - spec, pair layout
     - work addresses 0 to 127
     - 2,146
   * - ``FFT_SOFT``
     - One forward
     - work soft region, single layout (base 128)
     - spec addresses 0 to 63
     - 562
   * - ``FFT_INVERSE``
     - One inverse
     - as ``FFT_SOFT``
     - as ``FFT_SOFT``
     - 562

The cycle counts are for two butterflies. With one butterfly they are 4,194
and 1,074. No other address is read or written. In particular work
addresses 128 to 255 keep their contents in ``FFT_HYDROPHONES``, and work
addresses 0 to 127 and 192 to 255 keep theirs in the single modes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronized release
   * - ``start``
     - in
     - 1
     - one-cycle pulse, taken only while the engine is idle
   * - ``mode``
     - in
     - ``fft_mode_t``
     - sampled in the cycle of ``start``
   * - ``done``
     - out
     - 1
     - one-cycle pulse, one cycle after the last write request
   * - ``spec0_req``, ``spec1_req``, ``work0_req``, ``work1_req``
     - out
     - ``sram_req_t``
     - registered requests, ``SRAM_IDLE`` while idle
   * - ``spec0_rdata``, ``spec1_rdata``, ``work0_rdata``, ``work1_rdata``
     - in
     - 64
     - read registers of the wrappers
   * - ``exp_hyd``
     - out
     - 16
     - block exponent of hydrophone h in bits 4h + 3 to 4h
   * - ``exp_single``
     - out
     - 4
     - block exponent of the last single-mode transform

Every output comes from a flop. A mode value outside the enumeration (2'd3)
runs as ``FFT_SOFT``. A ``start`` while the engine runs is ignored.

Transform
---------

A transform takes 256 complex inputs x[n] with 12-bit two's complement real
and imaginary parts. It runs eight stages s = 0 to 7 on a working array d,
which holds d[p] = x[r(p)] before stage 0, where r reverses the eight bits
of p. Stage s has the span S = 2^s. For every position p whose bit s is
clear, the butterfly takes a = d[p], b = d[p + S] and the twiddle w(n) with
n = (p mod S) 2^(7 - s). With t = b w(n), stage s leaves

    d[p] = R_(11 + k)(2^11 a + t)

    d[p + S] = R_(11 + k)(2^11 a - t)

where k is the shift of the stage. After stage 7, d[p] is the output X[p].
The products and sums are exact integers. The complex product of b = (br,
bi) with w = (wr, wi) has the real part br wr - bi wi and the imaginary part
br wi + bi wr. R_j is applied to the real and imaginary parts separately and
divides by 2^j with rounding to the nearest integer, ties to even.

Twiddles
~~~~~~~~

The twiddle values are 12-bit two's complement numbers,

    c[n] = round(2047 cos(2 pi n / 256)), s[n] = round(2047 sin(2 pi n / 256)), n = 0 to 127,

rounded to the nearest integer (no value lies within 0.0002 of a half).
A forward transform uses w(n) = (c[n], -s[n]) and the inverse uses the
conjugate (c[n], s[n]), so the inverse has no 1/256 factor beyond its block
scaling. For example c[32] = s[32] = 1447, c[96] = -1447 and s[127] = 50.

The RTL stores the first octant as two tables C[j] = c[j] and S[j] = s[j],
j = 0 to 32, of 11-bit magnitudes. For n up to 64 it takes u = n, and
otherwise u = 128 - n with the sign of c negated. Then (|c[n]|, s[n]) is
(C[u], S[u]) for u up to 32 and (S[64 - u], C[64 - u]) above. The folding
reproduces the formula exactly because cos(pi - x) = -cos(x) and the
rounding is symmetric.

The twiddle scale is 2047, not 2048, so t carries b with a gain of
2047/2048 against a. This error is at most one output step at full scale,
and the reference model reproduces it.

Scaling
~~~~~~~

Stage 0 always has the shift k = 1. The shift of stage s from 1 to 7 is
decided from all outputs of stage s - 1 of the same transform: k = 2 if any
real or imaginary part lies outside -1,024 to 1,023, otherwise k = 1 if any
part lies outside -512 to 511, otherwise k = 0. The block exponent e is the
sum of the eight shifts, and

    X[m] = 2^(-e) sum over n of x[n] exp(-+ j 2 pi n m / 256),

up to rounding and the twiddle gain (minus sign forward, plus sign
inverse).

The shift rule keeps every stage output within 12 bits, so the engine has no
saturation. Stage 0 has the twiddle w(0) = (2047, 0), and with 12-bit
inputs its outputs are at most 2,047.5 in magnitude before rounding. The
only such value is -2,047.5, which rounds to -2,048. In a later stage every
input part lies within -L to L - 1, with L = 2^(9 + k) for k = 0 and 1 and
L = 2,048 for k = 2. Since |wr| + |wi| is at most 2,894, every output is at
most L (2,048 + 2,894) / 2^(11 + k) + 1/2, which is 1,236. The exponent is
at most 10. A shift k in stage s + 1 needs a part of 2^(8 + k) or more,
while the exact partial sums after stage s are at most 2^(s + 11.5), so e is
at most s + 3 after stage s + 1.

Inputs of small range lose precision in stage 0, whose shift is fixed. With
parts spread over -64 to 63 or more, the error stays 35 dB below the output
power.

A hydrophone pass holds two transforms, hydrophone 2q in lane a and 2q + 1
in lane b, and each has its own shifts and exponent. A single-mode
transform is one transform spread over both lanes, and its shift is decided
over both lanes together.

Exponent outputs
~~~~~~~~~~~~~~~~

``exp_hyd`` bits 4h + 3 to 4h carry the exponent of hydrophone h, and
``exp_single`` the exponent of the single-mode transform. A field takes the
value 1 at the start of its transform and adds the shift of each later stage
one cycle after the first read request of that stage. It is final from
then on in stage 7 of its pass and stays until the next transform of its
kind. ``exp_hyd`` changes only in ``FFT_HYDROPHONES`` and ``exp_single``
only in the single modes. Both reset to 0.

Memory schedule
---------------

A step is a sequence of stages, the eight of pass 0 and then the eight of
pass 1 in ``FFT_HYDROPHONES``, and the eight of the transform in the single
modes. Stage s has C elements c = 0 to C - 1, issued in increasing order,
with C = 128 for a hydrophone pass and C = 64 for a single transform.

Element c works on the positions P and P + 2^m, where P is c with a zero
inserted at bit m (bits of c from m upwards move up by one). The span bit m
is s, except in stage 7 of a single transform, where it is 6. Position P is
in the bank parity(P) = parity(c) and position P + 2^m in the other bank, so
every element reads one word from each macro of the source pair. In stages
1 to 7 word i of a pair is at address {h, i[7:1]}, and every stage writes
its two words at the addresses of the same banks that it read. The high
address bit h is given below.

.. list-table:: Direction of each stage
   :header-rows: 1

   * - Mode
     - Source pair
     - Destination pair
     - h in spec
     - h in work
   * - ``FFT_HYDROPHONES``, pass q
     - spec in even stages, work in odd stages
     - the other pair
     - q
     - 0
   * - single modes
     - work in even stages, spec in odd stages
     - the other pair
     - 0
     - 1

With r the bit reversal of the six bits c[5:0], stage 0 reads these words
in its bit-reversed order:

.. list-table:: Read addresses of stage 0
   :header-rows: 1

   * - Mode
     - Bank parity(c)
     - Other bank
   * - ``FFT_HYDROPHONES``, pass q
     - {q, 0, r}: entry 2r + c[6]
     - {q, 1, r}: entry 2r + c[6] + 128
   * - single modes
     - 128 + r: word 2r, holding v[2r] and v[2r + 128]
     - 128 + r: word 2r + 1, holding v[2r + 1] and v[2r + 129]

In a hydrophone pass each word holds the same position of both transforms.
Butterfly A works on lane a of the two words and butterfly B on lane b, and
the words written hold the outputs of A in lane a and of B in lane b. The
word at P takes the first outputs (d[P]) and the word at P + 2^m the
second.

A single transform is split into the 128-point transforms E of the even
entries (lane a) and O of the odd entries (lane b). Stage 0 reads, for
butterfly A, lanes a and b of the word in bank parity(c), and for butterfly
B the word in the other bank, and it writes as above. Stages 1 to 6 are the
remaining stages of E and O, as in a hydrophone pass. Before stage 7, word
k holds E[k] in lane a and O[k] in lane b. Stage 7 is the span 128 stage
of the 256-point transform, done inside the word: butterfly A takes lanes a
and b of the bank 0 word (word j, twiddle index n = j) and writes X[j] in
lane a and X[j + 128] in lane b of the same address in bank 0. Butterfly B
does the same with the bank 1 word.

Because positions P and P + 2^m differ in one index bit, and because a
bit-reversed index has the parity of the index itself, no cycle reads or
writes one macro twice. The pair that a stage reads is written only by the
stage before it and the stage after it, and a turnaround of six idle read
cycles lets the last write of a stage leave before the first read of the
next one. A word read in stage s + 1 was written at least 32 cycles earlier
in stage s (64 in ``FFT_HYDROPHONES``), against the two cycles that the
memory contract requires.

Timing
------

Take the cycle in which ``start`` is high as cycle 0. With two butterflies
the read request of element c of the j-th stage of the step (j from 0) is
held in cycle 2 + 134 j + c in ``FFT_HYDROPHONES`` and 2 + 70 j + c in the
single modes. Its write request follows six cycles later, and ``done`` is
high in cycle 2,146 or 562. With one butterfly one read is issued every
second cycle, each word is read once and both lanes go through the same
butterfly in consecutive cycles. The read request is then held in cycle
2 + 262 j + 2c or 2 + 134 j + 2c, the write follows seven cycles later and
``done`` is high in cycle 4,194 or 1,074.

The read data is taken from the ``*_rdata`` inputs three cycles after the
cycle of the request. The butterfly then has three register stages. The first
selects the operands, the second multiplies b by the twiddle (four 12 by 12
bit products), and the third forms both sums, rounds and shifts, and its result is
loaded into the write request. The shift of a stage is loaded one cycle
after its first read request, from the range flags collected over the write
data of the stage before.

Requests
--------

.. list-table::
   :header-rows: 1

   * - Request
     - ``men``
     - ``wen``
     - ``addr``
     - ``din``
     - ``bm``
   * - read
     - 1
     - 0
     - {0, address}
     - not specified
     - 0
   * - write
     - 1
     - 1
     - {0, address}
     - bits 63:48 zero, lanes in 47:0
     - bits 47:0 set, 63:48 clear
   * - none
     - 0
     - 0
     - 0
     - 0 or not specified
     - 0

The ``din`` field is shared between the macros of one bank (``spec0`` with
``work0``, ``spec1`` with ``work1``), so a read request carries the data of
the write to the other pair in the same cycle. Every request is
``SRAM_IDLE`` from reset until the first ``start`` and from the cycle of
``done`` until the next ``start``.

Control
-------

The controller is an enumerated state machine with the states idle, run and
finish, and any other state code returns to idle. ``start`` in idle clears
the counters, samples ``mode`` and enters run. Run issues the stages as
above and ends with the edge that loads the last write request. Finish then
lasts one cycle, loads ``done`` and returns to idle. The counters of the
write side advance with each write and are independent of the read side,
which moves to the next stage only after the last write of a stage has been
computed. The operand select of a stage is taken from the write side, which
reaches the stage with its first write, before the read data of the stage
arrives.

Size and timing
---------------

The figures below come from a synthesis of ``fft_top`` alone (yosys,
``synth -flatten``, mapped with the slow 1.08 V, 125 C library), followed by
buffering and sizing in OpenROAD without placement, against the 8.68 ns
period with 0.26 ns uncertainty. They carry no wire delay and are estimates
for the floorplan.

.. list-table::
   :header-rows: 1

   * - ``FFT_BUTTERFLIES``
     - Cells
     - Flops
     - Area (um2)
     - Worst setup slack (ns)
   * - 2
     - 10,706
     - 509
     - 131,055
     - +0.88
   * - 1
     - 6,339
     - 440
     - 84,332
     - +0.92

The four 12 by 12 bit multipliers of each butterfly make up most of the
cells. With ``synth -booth`` the two-butterfly build has 8,103 cells. The
critical path runs from the operand select through the multiplier into the
product registers.

Verification
------------

The unit test ``tests/unit/fft/run_fft_test.py`` runs ``fft_top`` with the
kit SRAM models behind the ``mem_sp`` wrappers (Verilator) against
``fft_golden.py``, a model written from this specification. It checks every
output word and exponent bit-exact, the untouched addresses, the cycle of
``done``, the request format, idle requests outside a step, and that every
read follows the last write of its word by two cycles or more. Each result
is also compared with a floating-point FFT. The cases in
``tests/cases/fft_unit`` cover random data, full-scale data and impulses in
every mode, a sequence of three steps with an ignored ``start`` in the
middle of one, and the mode code outside the enumeration. A model-only run
of 400 transforms, random and extreme, checks the range and exponent bounds
above.
