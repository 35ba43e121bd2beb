Combiner, demapper and mapper
=============================

Three units close the equalizer side of the turbo loop. The mapper
(``map_top``) turns the decoder LLRs into soft-symbol means and their average
residual variance. The combiner (``mmse_top``) runs one frequency-domain
minimum mean square error (MMSE) combiner over the four hydrophones with soft
interference cancellation, and in a training block it measures the channel
instead. The demapper (``demap_top``) turns the equalized block into 8-bit
extrinsic LLRs and writes them deinterleaved into the equalizer half of the
LLR memory. The FFT engine runs between them: the soft-symbol FFT after the
mapper and the IFFT after the combiner.

The combiner is the frequency-domain form of the soft interference
cancellation equalizer of Tüchler and Hagenauer with one average variance per
block. Per bin k and hydrophone h the model is Y_h[k] = H_h[k] X[k] + N_h[k],
where X is the DFT of the unit-energy symbols x[n] and every time-domain noise
sample has the complex variance sigma^2. With the soft means s[n] (DFT S[k])
and their average residual variance v, the combiner forms

.. math::

   P[k] = \sum_h |H_h[k]|^2, \qquad
   q[k] = \frac{v}{v P[k] + \sigma^2}, \qquad
   F[k] = q[k] \sum_h H_h^*[k] \left(Y_h[k] - H_h[k] S[k]\right),

   \beta = \frac{1}{256} \sum_k q[k] P[k].

With f[n] the inverse DFT of F (scaled by 1/256), the extrinsic estimate of
x[n] is proportional to u[n] = f[n] + beta s[n]. Its bias is
mu = beta / (v + (1 - v) beta) and its effective noise variance is
mu (1 - mu), so the LLR of each real dimension is

.. math::

   \lambda = K\, \mathrm{Re}\{u[n]\} \text{ (or Im)}, \qquad
   K = \frac{2\sqrt{2}}{v (1 - \beta)}.

The combiner writes F, accumulates beta and computes K. The demapper adds the
beta s[n] term in the time domain from the decoder LLRs, which it reads again
for this purpose, because beta is known only after the last bin and the soft
symbols are overwritten by the equalized spectrum. In the first iteration of a
data block v = 1 and s = 0, which is plain MMSE combining. The channel power
P[k] does not change between training blocks, so the training pass stores it
beside the channel estimate and the data pass reads it.

Integer operators
-----------------

All arithmetic is on integers of unbounded width unless a saturation is
stated. The specification uses these operators.

.. list-table::
   :header-rows: 1

   * - Operator
     - Meaning
   * - rnd(x, s)
     - floor((x + 2^(s-1)) / 2^s) for s > 0 (round half up), x 2^(-s) for
       s <= 0
   * - fsh(x, s)
     - floor(x / 2^s) for s > 0 (truncate toward minus infinity),
       x 2^(-s) for s <= 0
   * - sat_n(x)
     - x clamped to [-2^(n-1), 2^(n-1) - 1]
   * - lod(x)
     - position of the leading one of x >= 1, floor(log2 x)

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning
   * - LLR (both halves of ``u_llr``)
     - 8-bit two's complement, written within [-127, 127]
     - lambda = LLR / 4 in natural units, positive for bit value 0
   * - Soft symbol s[n] in the soft region
     - 12-bit complex
     - s_true = s / 2^11
   * - Spectrum Y_h[k] in spec
     - 12-bit complex, exponent b_h = ``exp_hyd[4h+3:4h]``
     - DFT of the front end output in its own LSB units, Y = y 2^(b_h)
   * - Soft spectrum S[k]
     - 12-bit complex, exponent e_S = ``exp_single``
     - DFT of the stored s, S_true = S 2^(e_S - 11)
   * - Channel estimate in chest
     - 12-bit complex, exponent A in bits 51:48 of both chest words
     - H_true = H 2^(A - 3), in front end LSB per unit symbol
   * - Channel power P~ in chest
     - 24-bit unsigned, bits 23:12 in bits 63:52 of the ``u_chest0`` word,
       bits 11:0 in bits 63:52 of the ``u_chest1`` word
     - sum over h of |H|^2, in the units of the stored estimate
   * - Equalized spectrum Z[k]
     - 12-bit complex
     - Z = 16 F (fixed scale, no exponent)
   * - Equalized block z[n] after the IFFT
     - 12-bit complex, exponent e_I = ``exp_single``
     - f[n] = z 2^(e_I - 12)
   * - ``NOISE_VAR``
     - 16-bit unsigned
     - sigma^2 in squared front end LSB, the complex variance of one
       time-domain noise sample before the FFT. The per-bin noise variance of
       Y_h before its exponent is 256 ``NOISE_VAR``. Reset value 0x0100.
   * - ``variance`` (mapper to combiner)
     - 13-bit unsigned, 1 to 4096
     - v = variance / 4096
   * - ``gain_mantissa``, ``gain_exponent`` (combiner to demapper)
     - 8-bit unsigned in [128, 255], 6-bit two's complement in [-8, 22]
     - K = gain_mantissa 2^(gain_exponent)
   * - ``soft_gain`` (combiner to demapper)
     - 20-bit unsigned
     - gain_mantissa times beta in units of 2^-12

A complex value is stored as in the system specification (real part in bits
11:0, imaginary part in bits 23:12). The DFT is the unnormalized forward
transform with the kernel exp(-j 2 pi n k / 256), and the FFT engine stores
it divided by 2^exponent. The inverse has the kernel exp(+j 2 pi n k / 256)
and is not divided by 256.

Reciprocal
----------

Every reciprocal in the combiner uses the function recip(X) for an integer
1 <= X < 2^31. It returns a 16-bit mantissa X1 and the exponent e, with
1/X approximately X1 2^(-16-e). The worst relative error over all inputs is
1.1e-4.

1. e = lod(X), d = fsh(X, e - 15), so that 2^15 <= d < 2^16.
2. Seed: i = fsh(d, 9) - 64 (bits 14:9 of d) and
   x0 = SEED[i] = floor(131072 / (129 + 2i) + 1/2), a 10-bit value from
   1016 (i = 0) down to 514 (i = 63). It is the reciprocal of the midpoint of
   the seed interval.
3. Newton step: y = d x0, t = fsh(2^26 - y, 10),
   X1 = fsh(x0 t, 9), then X1 is clamped to [32768, 65535].

Soft-symbol mapper
------------------

The mapper reads every decoder LLR word once, at addresses 256 to 511, and
writes the 256 soft symbols into the soft region. The soft value of an LLR l
is

.. math::

   m(l) = \mathrm{sign}(l)\, \mathrm{SOFT}[\min(|l|, 127)], \qquad
   \mathrm{SOFT}[a] = \left\lfloor 2^{10.5} \tanh(a / 8) + 1/2 \right\rfloor,

an 11-bit magnitude from 0 to 1448, so m(-128) = -1448. Symbol n takes
m of code bit deinterleave(2n) as its real part and m of code bit
deinterleave(2n + 1) as its imaginary part.

Word w of the decoder half holds code bits 2w and 2w + 1. Both sit on the
same part (real if bit 3 of w is 0) of the symbols n0 = {w[2:0], 0, w[7:4]}
and n0 + 16. In cycle c (0 to 127) port a reads word w = {c[6:3], 0, c[2:0]}
and port b reads word w + 8, so one cycle yields both parts of two symbols.
Symbol n is written to word n[6:0] of the soft region, lane a for n < 128 and
lane b otherwise, in ``u_work0`` or ``u_work1`` as ``single_bank`` selects.
Symbols n0 and n0 + 16 always fall in different macros. A lane a write sets
the mask of bits 23:0, a lane b write that of bits 63:24 with bits 63:48 of
the data at zero.

The residual variance of one code bit, 1 - m(l)^2 / 2^21 in units of 2^-12, is
taken from a second table indexed like SOFT:

.. math::

   \mathrm{RESIDUAL}[a] = \left\lfloor \left(2^{21} - \mathrm{SOFT}[a]^2 + 2^8\right) / 2^9 \right\rfloor,

from 4096 (a = 0) down to 1. Over the 512 code bits of the block

.. math::

   \mathrm{variance} = \mathrm{fsh}\left(\sum_j \mathrm{RESIDUAL}[\min(|l_j|, 127)] + 2^8,\ 9\right),

which lies in [1, 4096] and equals 4096 v within one unit. ``variance`` is
held from ``done`` until the next run and resets to 4096.

Combiner, data pass
-------------------

The combiner reads, for every bin k in natural order, the two spec words of
bin k (pair layout, both in macro ``pair_bank(k)``), chest word k of both
chest macros and, after the first iteration, the soft spectrum S[k] (word
k mod 128 of the soft region, lane a for k < 128). In the first iteration it
reads no work word and ignores ``variance``. It writes Z[k] into the
same lane of the same word with a lane mask (bits 23:0 for lane a, 63:24 for
lane b with bits 63:48 at zero). Bin k + 128 therefore still finds its soft
value in the other lane.

Block values
^^^^^^^^^^^^

These are fixed for the pass:

* B = max_h b_h, from ``exp_hyd``.
* A, from bits 51:48 of chest word 0 of ``u_chest0``.
* e_S = ``exp_single``.
* v = ``variance``, or 4096 in the first iteration.
* (X1_v, e_v) = recip(v).
* Sigma = min(2^30 - 1, fsh(``NOISE_VAR`` X1_v, e_v + 2A - 4)), the noise
  term sigma^2 / v in the units of the channel estimate, times 4.
* kappa = fsh(23170 X1_v, 15), which is 2 sqrt(2) / v times 2^(2 + e_v).
  The constant 23170 is round(2 sqrt(2) 2^13).

Per bin
^^^^^^^

The spectra are first aligned to the largest exponent. For every hydrophone h
and part, y'_h = rnd(Y_h, B - b_h), which fits 12 bits. With the chest value
H_h of bin k:

.. math::

   \tilde C_{re} &= \sum_h \left(H_{h,re}\, y'_{h,re} + H_{h,im}\, y'_{h,im}\right) \\
   \tilde C_{im} &= \sum_h \left(H_{h,re}\, y'_{h,im} - H_{h,im}\, y'_{h,re}\right)

These sums are exact (27 bits signed). P~ is the 24-bit channel power of bin k
from the two chest words. Then, in order:

1. D = max(1, 4 P~ + Sigma), below 2^31.
2. (X1, e) = recip(D).
3. P^ = fsh(4 P~, e - 15), below 2^16.
4. b_k = min(65535, fsh(P^ X1, 15)), the term q[k] P[k] of beta in units of
   2^-16.
5. With S = 0 in the first iteration, for each part:
   PS = sat_21(rnd(P^ S, 19 - e_S)).
6. With r = B - A + 12 - e, for each part: C' = sat_21(rnd(C~, -r)), which
   is an exact left shift by r when r >= 0.
7. For each part: Q = sat_16(C' - PS).
8. For each part: Z = sat_12(rnd(Q X1, 19)).

The block sum of b_k is kept exactly (24 bits). Derivation of the shifts:
F = (2^(B-A+5) C~ - 2^(e_S-9) P~ S) / D in true units, so Z = 16 F =
Q X1 2^-19 with the shifts above.

After the last bin
^^^^^^^^^^^^^^^^^^

* beta16 = fsh(sum of b_k, 8).
* (X1_b, e_b) = recip(65536 - beta16).
* G = kappa X1_b (between 2^29 and 2^32), n = lod(G).
* ``gain_mantissa`` = fsh(G, n - 7) and
  ``gain_exponent`` = n - 9 - e_v - e_b, which lies in [-8, 22].
* ``soft_gain`` = ``gain_mantissa`` fsh(beta16, 4).
* ``soft_used`` = 1 if the pass was not a first iteration, otherwise 0.

The four outputs are held from ``done`` until the next data pass. They reset
to 128, 0, 0 and 0. A training pass leaves them unchanged.

Combiner, training pass
-----------------------

In a training block (``train`` high) the spec memory holds the spectra of the
received Chu sequence t[n] = exp(j pi n^2 / 256), from the front end's second
run, in which the loop has pulled in. For N = 256 its DFT is

.. math::

   T[k] = 16\, e^{j\pi/4}\, e^{-j\pi k^2 / 256},

so the estimate H_h[k] = Y_h[k] T^*[k] / 256 is a rotation of Y_h[k] by
exp(j 2 pi phi_k / 512) with phi_k = (k^2 - 64) mod 512, and a scale of 1/16.
The rotation uses

.. math::

   c_k = \mathrm{sat}_{\pm 2047}\left(\left\lfloor 2048 \cos(2\pi\phi_k/512) + 1/2 \right\rfloor\right), \qquad
   s_k = \mathrm{sat}_{\pm 2047}\left(\left\lfloor 2048 \sin(2\pi\phi_k/512) + 1/2 \right\rfloor\right),

both clamped to [-2047, 2047]. A quarter-wave table of 129 entries,
floor(2048 sin(2 pi i / 512) + 1/2) for i = 0 to 128 with the last entry
clamped to 2047, gives exactly these values. With y' aligned as in the data
pass, for every hydrophone:

.. math::

   H_{re} = \mathrm{rnd}(c_k\, y'_{re} - s_k\, y'_{im},\ 12), \qquad
   H_{im} = \mathrm{rnd}(c_k\, y'_{im} + s_k\, y'_{re},\ 12).

The shift of 12 is 11 for the scale of c and s and 1 to keep the rotated
value within 12 bits (|H| <= 1449). The channel power is taken from the
aligned spectrum, since the rotation keeps the magnitude:
P~ = sum over h of fsh(y'_re^2 + y'_im^2, 2), below 2^23. Chest word k of
``u_chest0`` holds hydrophone 0 in lane a, 1 in lane b, B in bits 51:48 and
P~[23:12] in bits 63:52. That of ``u_chest1`` holds hydrophones 2 and 3, B and
P~[11:0]. Every bit is written. In true units H = Y T^* / 256 = H 2^(B - 3),
so A = B in the data pass. A training pass reads neither chest nor work and
writes no work word. It takes eight cycles per bin, four for the rotations
and four for the squares, on the multipliers of the data pass.

Demapper
--------

The demapper writes every equalizer LLR word once. For word w (code bits 2w
and 2w + 1) it needs the part w[3] of z[n0] and z[n0 + 16], with
n0 = {w[2:0], 0, w[7:4]}, and after the first iteration the decoder LLR word
256 + w, whose two bytes give the soft values of the same two code bits.
For each of the two code bits, with z the 12-bit part, m its soft value
(m(l) of the mapper, or 0 when ``soft_used`` is 0), K_m = ``gain_mantissa``,
E = ``gain_exponent`` and e_I = ``exp_single``:

.. math::

   M_2 &= \mathrm{fsh}(\mathrm{soft\_gain},\ 8 + e_I) \\
   u &= 16\, z\, K_m + 2\, m\, M_2 \\
   \mathrm{LLR} &= \min\left(127, \max\left(-127,\ \mathrm{rnd}(u,\ 14 - E - e_I)\right)\right)

u is exact (26 bits signed). The LLR of code bit 2w goes to bits 7:0 and that
of 2w + 1 to bits 15:8 of equalizer word w, written whole through port b.
Dividing the soft term by 2^(e_I) before the sum costs no accuracy that
matters, because z carries the block exponent of the IFFT and its LSB is
already the coarser one.

Words are taken in groups of four. Group g (0 to 63) reads soft region words
i = {g[5:4], 0, g[3:0]} and i + 16 in one cycle (one from each work macro)
and covers the words w = {g[3:0], p, l, g[5:4]} for the four combinations of
part p and lane l. Port a reads the decoder word of each w, one per cycle,
when ``soft_used`` is 1, and never otherwise.

Memory schedule and cycles
--------------------------

Counting the cycle in which ``start`` is high as cycle 0, ``done`` is high
in the cycle given below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Requests per cycle
     - ``done`` in cycle
     - Budget
   * - ``map_top``
     - two llr reads (cycles 1 to 128), two work writes
     - 136
     - 260
   * - ``mmse_top``, data
     - per bin of four cycles: two spec reads, one chest read on both
       macros, one work read, one work write
     - 1,075
     - 1,100
   * - ``mmse_top``, training
     - per bin of eight cycles: two spec reads, one write on both chest
       macros
     - 2,063
     - not in an iteration
   * - ``demap_top``
     - one llr read (port a) and one llr write (port b) per cycle, two work
       reads every four cycles
     - 267
     - 280

The combiner issues its first request in cycle 6. With c the cycle of the
first spec read of bin k, the second spec read is in c + 1, the chest read in
c, the soft read in c + 2 and the write of Z[k] in c + 29, so a read and a
write never meet on one work macro. No unit reads and writes one address in
one cycle, and the demapper reads only addresses 256 to 511 while it writes 0
to 255. The results depend on no other property of the access order.

Ports
-----

Beyond ``clk``, ``rst_n``, ``start`` and ``done`` (system handshake), every
``*_req`` output is a registered ``sram_req_t`` at ``SRAM_IDLE`` while the
unit is idle, and every ``*_rdata`` input is the wrapper's read register.

.. list-table:: ``map_top``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``llr_a_req``, ``llr_b_req``
     - out
     - ``sram_req_t``
     - decoder LLR reads
   * - ``llr_a_rdata``, ``llr_b_rdata``
     - in
     - 16
     - read data
   * - ``work0_req``, ``work1_req``
     - out
     - ``sram_req_t``
     - soft symbol writes
   * - ``work0_rdata``, ``work1_rdata``
     - in
     - 64
     - not used
   * - ``variance``
     - out
     - 13
     - to ``mmse_top.variance``

.. list-table:: ``mmse_top``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``train``, ``first_iter``
     - in
     - 1
     - step context
   * - ``spec0_req``, ``spec1_req``, ``chest0_req``, ``chest1_req``,
       ``work0_req``, ``work1_req``
     - out
     - ``sram_req_t``
     - memory requests
   * - ``spec0_rdata`` ... ``work1_rdata``
     - in
     - 64
     - read data
   * - ``exp_hyd``
     - in
     - 16
     - hydrophone FFT exponents, b_h in bits 4h+3:4h
   * - ``exp_single``
     - in
     - 4
     - exponent of the soft-symbol FFT
   * - ``noise_var``
     - in
     - 16
     - ``NOISE_VAR``
   * - ``variance``
     - in
     - 13
     - from ``map_top.variance``
   * - ``gain_mantissa``
     - out
     - 8
     - to ``demap_top``
   * - ``gain_exponent``
     - out
     - 6
     - to ``demap_top``, two's complement
   * - ``soft_gain``
     - out
     - 20
     - to ``demap_top``
   * - ``soft_used``
     - out
     - 1
     - to ``demap_top``

.. list-table:: ``demap_top``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``work0_req``, ``work1_req``
     - out
     - ``sram_req_t``
     - equalized block reads
   * - ``work0_rdata``, ``work1_rdata``
     - in
     - 64
     - read data
   * - ``llr_a_req``
     - out
     - ``sram_req_t``
     - decoder LLR reads
   * - ``llr_b_req``
     - out
     - ``sram_req_t``
     - equalizer LLR writes
   * - ``llr_a_rdata``, ``llr_b_rdata``
     - in
     - 16
     - read data (``llr_b_rdata`` not used)
   * - ``exp_single``
     - in
     - 4
     - exponent of the IFFT
   * - ``gain_mantissa``, ``gain_exponent``, ``soft_gain``, ``soft_used``
     - in
     - 8, 6, 20, 1
     - from ``mmse_top``

The statistics ports are register outputs that hold their values while the
units are clock gated, so they need no handshake. ``variance`` must be
unchanged from the mapper's ``done`` to the combiner's ``start``, and the
combiner outputs from its ``done`` to the end of the demapper of the same
iteration.

Verification
------------

The Python model in tests/unit/combiner is written from this specification.
The unit testbench runs each unit on the SRAM models behind the project's
macro wrappers and compares every word of the memories it may touch, and its
statistics outputs, with the model bit for bit. The cases, in
tests/cases/combiner_unit, cover a flat and a multipath channel with and
without soft symbols, both training passes, the demapper on each combiner
result, full-scale random contents at both ends of every exponent and gain
range, and the mapper on random and zero LLRs. Every case except the soft
combiner passes runs twice in a row to check that a run leaves no state
behind. Against a floating-point model of the same equalizer the LLRs differ
by about 1 % RMS.
