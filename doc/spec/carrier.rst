Carrier estimate, derotation and slicing
----------------------------------------

``carrier`` estimates one carrier phase per block from the 192 valid samples of the inverse
transform and stores the samples in ``u_sym``. ``derot_slice`` turns the samples back by that
phase, makes three 5-bit LLRs per symbol for the soft FIFO, and feeds the decision errors,
turned forward again, into the block's error slot. The models are ``model/carrier.py`` and
``model/derot.py``. W stands for ``IQ_W``, j = 0..191 for the valid sample at inverse-transform
position 64 + j, and i = 0..95 for the symbol whose instant is sample 2i. Angles are 16-bit
unsigned turns (65536 = 2 pi) unless stated otherwise. Shifts written >> are floor shifts.

Power chain
~~~~~~~~~~~

The estimate is Viterbi-Viterbi, with M = 4 for OQPSK on all 192 samples and M = 8 for 8PSK on
the 96 samples with j even. Both constellations give ``y^M = -|y|^M`` at zero phase, so
phi_hat = angle(-S) / M with S the sum of the powers. The OQPSK samples are taken whole, one of
the two parts being in transition, because a rotation mixes I and Q.

The powers are formed in floating point, each term with its own exponent.

* The sample y (W bits per part) is shifted left by n0, the smaller count of redundant sign
  bits of its two parts (0..W-1). This is exact.
* Each squaring forms (a + b)(a - b) + j 2ab of the mantissa a + jb in 2B + 1 bits, B being
  the mantissa width (W for the first squaring, 12 after). It shifts the result left by
  n = min(redundant sign bits of either part, 4) and keeps the top 12 bits. A normalised
  mantissa has at most 4 redundant sign bits in its square, so 4 is reached only by zero.
* OQPSK squares twice and 8PSK three times. With n1, n2, n3 the squarings' shifts, the term
  y^M is the 12-bit mantissa times 2^-e, up to a factor common to all terms, with
  e4 = n2 + 2 n1 + 4 n0 for OQPSK and e8 = n3 + 2 e4 for 8PSK (at most 116, 7 bits).

A term keeps the weight ``|y|^M``, on which the OQPSK estimate depends, because with equal weights
its transition samples (fourth-power angle near 0) would cancel its symbol samples (near pi). A
fixed-point chain would need about M bits of width for every bit of signal range, and the
equaliser's output level is not settled before the coefficients converge. The floating chain
keeps every multiplier at 13 x 13 bits at any level.

Accumulation
~~~~~~~~~~~~

S is a block floating-point sum, held as a 20-bit complex mantissa and the smallest term
exponent seen, emin. The first term of a block loads both. Every later term t with exponent e gives

* emin' = min(emin, e)
* S' = (S >> (emin - emin')) + (t >> (e - emin'))

on each part. 192 terms of at most 2^11 stay within 20 bits, the floor of the shifts
included.

The stagger statistic T = sum (-1)^j y_j^2 is taken from the first squaring without the
exponents. It adds the top 10 bits of each y^2 mantissa (mantissa >> 2), negated for odd j (11
bits), in a plain 18-bit sum. Leaving the exponents out weighs each term by about 1 / ``|y|^2``
(between 1 and 2.8 times that, by the term's angle and mantissa), which keeps the large squares
of the transition samples from swamping the statistic (see below). 8PSK forms T from its even
samples as well and does not use it.

Angle
~~~~~

A vectoring CORDIC gives the angle in 2^-18 turn. The vector is first brought into the right
half plane. It is kept if its real part is not negative, and otherwise inverted bit by bit,
which is -v - (1 + j), half a turn with an offset of one step. Micro-rotation i then turns
(x, y) towards the real axis. If y >= 0, x' = x + (y >> i), y' = y - (x >> i) and the angle
grows by alpha_i, and otherwise the signs reverse. The registers are two bits wider than the
input. alpha_i = floor(atan(2^-i) 2^18 / (2 pi) + 0.5).

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - alpha_i
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81

For S the input is S >> 4 (16 bits), there are 10 micro-rotations, and the half-plane step
adds half a turn in the other case, which gives angle(-S). For T the input is the 18-bit sum,
with 6 micro-rotations. The rest of the 10-rotation error, at most atan(2^-9) before the
division, is a fraction of the table step below.

Divide, unwrap and the OQPSK resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With m = log2 M, phi_hat is the CORDIC angle a18 of -S read as signed and shifted, as
phi_hat = (a18 >> (2 + m)) mod 2^16, which lies in [-2^(15-m), 2^(15-m)).

A block with a reference (its ``meta_noref`` clear, and a block done since reset) is unwrapped
against the previous block's phi as phi = prev + wrap(phi_hat - prev), where wrap keeps the low
16 - m bits as a signed number, so that phi lands within pi / M of prev. The reference is
cleared by a segment start and by a mode change (``lane_seq``), and by reset.

Without a reference 8PSK takes phi = phi_hat, and OQPSK resolves the 90-degree ambiguity of
the fourth power from T. After correct derotation the even samples carry I at its symbol value
and Q in transition, and the odd samples the reverse, so sum (-1)^j r_j^2 is real and
positive, and T points at 2 phi. With aT the CORDIC angle of T:

* stagger = ((aT >> 2) - 2 phi_hat) mod 2^16, read as signed
* phi = phi_hat if -2^14 <= stagger < 2^14, else phi_hat + 2^14

Only a 180-degree ambiguity remains, which inverts both LLRs of every symbol. With the plain
weights ``|y|^2`` the statistic is dominated by the transition samples, whose squares are the
largest and carry no phase information. Over 1000 OQPSK segment starts at random phases and
1.5 A, the plain sum chose the wrong quarter in 0.7% of them at Es/N0 = 10 dB, 3.5% at 7 dB and
7.6% at 5 dB. The normalised sum chose it in none, and its angle wandered 4 degrees rms at
10 dB against 13.

Against floating point (angle(-sum y^M) / M on the same samples), phi_hat stays within 0.15
degree on noise-free blocks from 0.3 A to 8 A and within 1 degree at Es/N0 = 12 dB, with W = 10
and 12 (``model/tests/test_carrier.py``).

Sine and cosine
~~~~~~~~~~~~~~~

``derot_slice`` takes phi once per block, at S + T_DS, and looks it up in the 1024-step table
SC10 (``model/tables.py``, Q14) with a10 = ((phi + 32) >> 6) mod 1024, c = COS[a10] and
s = SIN[a10]. The table's step is 0.35 degree.

Derotation, LLRs and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample read is turned by -phi:

* rr = sat_W(rnd(yr c + yi s, 14)), ri = sat_W(rnd(yi c - yr s, 14))

8PSK symbol i is r from sample 2i. OQPSK symbol i takes rI = rr of sample 2i and rQ = ri of
sample 2i + 1. The LLRs are 5-bit signed, positive when the bit is more likely 0, with the LLR
scale register Ls (8 bits, 16 = 1.0):

* llr(u) = clamp(rnd(u Ls, 4), -15, 15)
* OQPSK: b0 = llr(rI), b1 = llr(rQ), b2 = 0
* 8PSK: b2 = llr(ri), b1 = llr(rr), b0 = llr(((``|rr| - |ri|``) 181) >> 8)

The 8PSK point m at angle (2m + 1) pi / 8 carries the Gray label m ^ (m >> 1) as (b2 b1 b0),
so b2 is the sign of the imaginary part, b1 that of the real part, and b0 tells the points
nearer the real axis (label bit 0) from those nearer the imaginary axis.

The decision d is the nearest point of radius A = 48 2^(W-9), and the error gain is G = 2 bits,
the values of the convergence and loss studies (``model/study.py``). The LMS update drives the
lane's output towards radius A. The point parts are rounded from 16-bit fractions,
A_x = (A K + 2^15) >> 16 with K = 46341 (A / sqrt 2), 60547 (A cos pi/8) and 25080
(A sin pi/8).

.. list-table::
   :header-rows: 1

   * - W
     - A
     - A_q
     - A_c
     - A_s
     - G = ERR_SHIFT
   * - 9
     - 48
     - 34
     - 44
     - 18
     - 2
   * - 10
     - 96
     - 68
     - 89
     - 37
     - 2
   * - 11
     - 192
     - 136
     - 177
     - 73
     - 2
   * - 12
     - 384
     - 272
     - 355
     - 147
     - 2

* OQPSK: dI = A_q if rI >= 0, else -A_q (dQ likewise), eI = sat_W(dI - rI), eQ = sat_W(dQ - rQ).
* 8PSK: if ``|rr| >= |ri|`` the point is (A_c, A_s), otherwise (A_s, A_c), with the signs of rr and
  ri (zero counts as positive), and e = sat_W(d - r) per part.

The FIFO word of soft beat k (k = 0..47) carries symbol 2k in [14:0] and symbol 2k + 1 in
[29:15], each as b0, b1, b2 from the low bits up, with [30] set for 8PSK and [31] set on beat 0.
The interface specification's Soft output gives the order at the pins for each release.

Error slot input
~~~~~~~~~~~~~~~~

The errors are kept unrotated, one word per symbol, and turned forward with the error gain
2^G on their way into the forward transform:

* rot(e) = (sat_W(rnd(er c - ei s, 14 - G)), sat_W(rnd(er s + ei c, 14 - G)))
* position n < 64: 0
* position 64 + 2i: OQPSK rot(eI + j0), 8PSK rot(e_i)
* position 65 + 2i: OQPSK rot(0 + j eQ), 8PSK 0

Position n is on ``es_re``/``es_im`` in cycle S + 4 + n, and the outputs are zero in every
other cycle, from reset on, because the top ORs them with the intake's samples.

u_sym
~~~~~

Every word holds the real part sign-extended in [15:0] and the imaginary part in [31:16]. A
user that is idle in a cycle drives csb = 1 and zero address, data and write enable, so that
the top merges the two users of port 0 with csb AND and the rest OR.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - User
     - Port
     - Cycle (address presented)
     - Address, word
   * - ``carrier`` samples
     - 0, write
     - L_j + 1, L_j the cycle of sample j on ``iv_*``
     - j (OQPSK every j, 8PSK even j)
   * - ``derot_slice`` samples
     - 1, read
     - S + T_DS + j
     - j (OQPSK every j, 8PSK even j)
   * - ``derot_slice`` errors
     - 0, write
     - S + T_DS + 6 + 2i
     - 2i, word {eQ, eI} or {e_im, e_re}
   * - ``derot_slice`` errors
     - 0, read
     - S + 64 + 2i
     - 2i

With T_DS odd, port 0 writes in odd cycles after S and reads in even ones. A write to address
2i meets a port 1 read of address 2i + 6, and a read of 2i meets port 1 at 2i + 64 - T_DS, so
the ports never share an address in a cycle. Sample 2i has been read six cycles before its
word is overwritten, and each error is written before it is read as long as T_DS <= 57 (eleven
cycles before at T_DS = 47). Block n's error slot starts no later than the end of data slot
n+1 (S <= D_n+1 + 256), so its last port 0 read, at S + 254, precedes the first sample write of
block n+1 at D_n+1 + 611.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the cycle L in which the last valid sample is on ``iv_*`` (sample 191
for OQPSK, while 8PSK's last term is sample 190, in L - 1).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - OQPSK
     - 8PSK
   * - normalise (and u_sym write)
     - 1
     -
     -
   * - each squaring
     - 2
     - 2 squarings
     - 3 squarings
   * - align, accumulate
     - 2
     - S complete in L + 7
     - S complete in L + 8
   * - CORDIC, two micro-rotations a cycle
     - 5
     -
     -
   * - divide, unwrap, resolution
     - 1
     - phi in L + 13
     - phi in L + 14

T is complete in L + 4, and its CORDIC finishes before S's. ``derot_slice`` counts from S.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - phi taken, a10 registered
     - S + T_DS
   * - sample j read on port 1
     - S + T_DS + j
   * - c, s from the table, sample j from u_sym
     - S + T_DS + 2 + j
   * - r on the slicer (two cycles of product)
     - S + T_DS + 4 + j
   * - error word of symbol i written
     - S + T_DS + 6 + 2i
   * - LLRs of sample j complete (four cycles)
     - S + T_DS + 8 + j
   * - first soft beat (``fifo_wr``)
     - S + T_DS + 11 (8PSK), S + T_DS + 12 (OQPSK)
   * - error of symbol i read on port 0
     - S + 64 + 2i
   * - position 64 + 2i on ``es_*`` (two cycles of product)
     - S + 68 + 2i

T_DS is 47. With the forward transform, ``perbin`` and the inverse transform at 14, 4 and 14
cycles beyond the two 255-cycle fills (p = 32), the inverse transform's last valid sample of
data slot D_n comes in L = D_n + 801, and phi in D_n + 815 at the latest. The error slot starts
at S >= D_n + 768, so S + T_DS >= D_n + 815. phi is therefore always there when it is taken,
with no cycle to spare at full rate. Block n+1's phi comes at D_n+1 + 815 or later, after
S + T_DS <= D_n+1 + 303, so the phi taken is block n's. In general T_DS = p + 15, made odd.

The critical loop runs from L to the first error needed, position 64 in S + 68 >= D_n + 836,
which is 35 cycles after L. It takes 14 cycles to phi, 2 to c, s and sample 0, 2 to derotate,
2 to slice samples 0 and 1 and present the error word, 1 to the read, 2 of read latency and 2
to rotate, 25 cycles in all, so p may grow by 10 cycles, to 42. That is also where T_DS reaches its
limit of 57. The first soft beat enters the FIFO in S + 59 = D_n + 827 at full rate.

``carrier`` needs its clock from position 0 of the data slot (where it takes the block's mode
and reference flag) through L + 14, the edge that ends ``phi_valid``. ``derot_slice`` needs its
clock from S through S + 259, and ``u_sym``, on the same gate, through L + 2 for the carrier's
last write.
