Algorithm and numeric constants
-------------------------------

The lane is a frequency-domain equaliser with overlap-save filtering, followed by a
feed-forward carrier estimate and a slicer. The bit-exact model (``model/lane.py``) and its
floating-point counterpart (``model/reference.py``) run the same control flow, so their
difference is the implementation loss of the fixed-point units. The figures in this section
come from ``python3 -m model.study``, run from the repository root, which writes them to
``build/model/`` and prints the figures quoted here (about two minutes on one core).

Signal formats
~~~~~~~~~~~~~~

The lane takes two samples per symbol. Each sample is two signed 8-bit parts limited to
-127..127, so that no sample beat can carry the segment-start marker 0x80 in ``[31:24]``.
A block is 256 samples, of which the first 64 repeat the end of the previous block. The
inverse transform's positions 64 to 255 are the valid samples j = 0..191, and symbol i of the
block is at j = 2i.

.. list-table:: Symbol formats
   :header-rows: 1
   :widths: 14 43 43

   * - Mode
     - Symbols
     - Bits
   * - OQPSK
     - I of symbol i at sample 2i, Q at sample 2i + 1 (half a symbol late)
     - b0 on I, b1 on Q, bit 0 sent as +1; b2 is always 0
   * - 8PSK
     - Point m at angle (2m + 1) pi / 8, at sample 2i
     - Gray label m ^ (m >> 1) as (b2 b1 b0)

LLRs are positive when the bit is more likely 0. A header is ordinary when ``[31:17]`` is
zero, and then ``[16]`` marks a segment start; a segment-start header may also carry 0x80 in
``[31:24]``, and after reset or a framing error only that marked form is accepted.

The seed and the slicer amplitude assume a nominal input level of 40 (the complex RMS of the
signal in 8-bit steps, 10 dB under 127). The model's test signals have a root-raised-cosine
pulse with roll-off 0.35, transmitted over +-8 symbols, and a dispersive channel with a main
path and echoes of -12 dB at 1.5 samples and -20 dB at 3 samples.

Matched-filter seed
~~~~~~~~~~~~~~~~~~~

The coefficients start from the spectrum of the root-raised-cosine matched filter, truncated
to 21 taps (+-5 symbols; the truncation leaves intersymbol interference 55 dB down), and
delayed by 32 samples so that its response is centred in the 65 taps that a 64-sample overlap
allows. Coefficient k (bin k, word ``0x400 + 4k``) is W(k) = kappa G(k) exp(-j 2 pi k 32 / 256),
rounded to Q11 with real part in ``[15:0]`` and imaginary part in ``[31:16]``.

The lane computes y = (x * h) / 2^19 for x = s8 2^(IQ_W-8) and h the inverse DFT of the Q11
coefficients, because each transform divides by 256 and the coefficients by 2048. kappa is set
so that a signal at the nominal level leaves the inverse transform with its 8PSK points at
radius A and its OQPSK components at A / sqrt(2). The seed's largest coefficient is then 12.83,
against the Q11 limit of 16.0, at every IQ_W, because A scales with 2^IQ_W. That leaves 2.0 dB
for a weaker input or for the equaliser's gain on a dispersive channel.

Timing-offset range
~~~~~~~~~~~~~~~~~~~

The timing ramp R(k) delays the whole response by tau samples, circularly within the block.
The seed occupies taps 22 to 42. Allowing the converged equaliser 6 taps beyond the seed on
each side for the channel's dispersion, the response stays inside taps 0 to 64 while

   ``abs(tau) <= 32 - 10 - 6 = 16`` samples (header -16384 to 16384).

This is the specified range. Beyond it the outer taps wrap round the block, and the loss grows
gradually. Without the seed's delay the response is centred on tap 0, and any negative tau
wraps the main lobe onto the last valid samples. At tau = -8 samples that loses about 3.5 of
the block's 96 symbols.

.. list-table:: Symbol error rate after 80 blocks from the seed (8PSK, IQ_W 12, Es/N0 25 dB,
   dispersive channel)
   :header-rows: 1

   * - Seed
     - tau (samples) with no symbol error
     - Errors elsewhere
   * - Delayed 32 samples
     - -32 to +28 (every point tried)
     - none
   * - Not delayed
     - 0 to +28
     - SER 0.019 at -4, 0.037 at -8, 0.074 at -16, 0.13 at -28

.. figure:: ../build/model/tau_range.png

   Symbol error rate after convergence against tau, with and without the seed's delay.
   Made by ``python3 -m model.study``.

Constants
~~~~~~~~~

.. list-table:: Constants per IQ_W
   :header-rows: 1

   * - IQ_W
     - A (8PSK radius)
     - A_q (OQPSK)
     - (A_c, A_s)
     - ERR_SHIFT
     - mu (reset value)
     - LLR scale (reset value)
   * - 9
     - 4
     - 3
     - (4, 2)
     - 8
     - 0
     - 24
   * - 10
     - 8
     - 6
     - (7, 3)
     - 8
     - 0
     - 16
   * - 11
     - 16
     - 11
     - (15, 6)
     - 8
     - 1
     - 16
   * - 12
     - 32
     - 23
     - (30, 12)
     - 8
     - 3
     - 12

A = 2^(IQ_W-7) is the largest amplitude that the seed reaches within the coefficient range at
the nominal input level (2^(IQ_W-6) would need a peak coefficient of 25.7). The inverse
transform's input is then also at full load, its largest parts near 2^(IQ_W-1), so a wider
coefficient would not allow a larger A. Without noise the lane's MER rises with A up to this
value (IQ_W 10: 12.4, 14.7 and 17.5 dB for OQPSK at A = 4, 6 and 8).

ERR_SHIFT sets the error's gain into the error slot. The error's level against full scale
does not depend on IQ_W, so neither does ERR_SHIFT. Per bin, the update contracts the
coefficient error by about ``0.75 abs(Z(k))^2 2^(ERR_SHIFT - mu - 19)`` a block. ``abs(Z)^2``
grows as 4^IQ_W, so mu grows by 2 per bit of IQ_W to keep the step, and IQ_W 10 is the widest at which
mu = 0 still gives a useful rate. The provisional ERR_SHIFT = IQ_W - 6 does not converge at
IQ_W 10, because its error block falls below the forward transform's rounding.

.. list-table:: ERR_SHIFT against convergence (8PSK, Es/N0 16 dB, tau -12.5 samples,
   dispersive channel, 200 blocks from the seed)
   :header-rows: 1

   * - ERR_SHIFT
     - IQ_W 10, mu 0: final MER, reached within 1 dB at block
     - IQ_W 12, mu 3: final MER, reached within 1 dB at block
   * - 4
     - 9.5 dB, no convergence (start 9.2 dB)
     -
   * - 6
     - 12.7 dB, 131
     - 15.7 dB, 106
   * - 7
     - 13.7 dB, 108
     - 15.7 dB, 58
   * - 8
     - 13.6 dB, 60
     - 15.6 dB, 38
   * - 9
     - 13.7 dB, 51
     - 15.5 dB, 26
   * - 10
     - 13.5 dB, 48
     - 15.4 dB, 25

Above 8, errors of one LSB at A = 8 already reach full scale in the error slot, so the
update acts on the error's sign only. The LLR scale maximises the mutual information between
the 5-bit LLRs and the coded bits at OQPSK 5 dB and 8PSK 12 dB together (IQ_W 10: 0.813 and
0.912 bit per bit). The information changes by less than 0.01 bit per bit between scales of
12 and 24.

.. figure:: ../build/model/llr_scale.png

   Mutual information of the LLRs against the LLR scale register, lane converged on the
   dispersive channel. Made by ``python3 -m model.study``.

Convergence
~~~~~~~~~~~

The convergence runs start from the seed on the dispersive channel, with a carrier phase
offset, a carrier frequency offset of 2e-5 cycles per sample (1.4 degrees from block to
block), and a header tau 0.3 samples away from the signal's timing, at tau = -12.5 and +9.25
samples. The coefficient lag is 2, as at full rate.

.. list-table:: Convergence from the seed (MER of the last 20 of 200 blocks; block from which
   the 5-block mean stays within 1 dB of it)
   :header-rows: 1

   * - Case
     - Start
     - Floating point
     - IQ_W 10
     - IQ_W 12
     - IQ_W 10, ERR_SHIFT = 4
   * - OQPSK, 10 dB, tau -12.5
     - 5.8 dB
     - 10.0 dB, 28
     - 9.4 dB, 47
     - 10.0 dB, 19
     - 7.1 dB
   * - OQPSK, 10 dB, tau +9.25
     - 6.6 dB
     - 10.1 dB, 19
     - 9.6 dB, 20
     - 9.9 dB, 19
     - 8.1 dB
   * - 8PSK, 16 dB, tau -12.5
     - 9.2 dB
     - 15.9 dB, 58
     - 13.6 dB, 60
     - 15.6 dB, 38
     - 9.5 dB
   * - 8PSK, 16 dB, tau +9.25
     - 9.3 dB
     - 15.9 dB, 51
     - 13.8 dB, 64
     - 15.6 dB, 37
     - 9.6 dB

.. figure:: ../build/model/convergence_oqpsk.png

   OQPSK: MER per block and the coefficients' distance to their final value, from the seed.
   Made by ``python3 -m model.study``.

.. figure:: ../build/model/convergence_8psk.png

   8PSK: MER per block and the coefficients' distance to their final value, from the seed.
   Made by ``python3 -m model.study``.

Implementation loss
~~~~~~~~~~~~~~~~~~~

The fixed halving in all sixteen transform stages keeps the spectrum of a broadband block 4
bits under that of a full-scale tone, and the inverse transform's output, where the symbols sit
at A, about 6 bits under full scale. Without noise the bit-exact lane therefore reaches only
the MER below, against 34 dB (OQPSK) and 43 dB (8PSK) in floating point. The inverse
transform contributes most of the error, and about 70% of each transform's error power is the
+1/4 LSB bias of rounding half up in every butterfly.

.. list-table:: Noise-free MER (OQPSK / 8PSK, dB; seed, flat channel)
   :header-rows: 1

   * - Arithmetic
     - IQ_W 9
     - IQ_W 10
     - IQ_W 11
     - IQ_W 12
   * - As specified
     - 11.7 / 11.8
     - 17.5 / 16.9
     - 22.6 / 23.3
     - 27.9 / 29.0
   * - Butterflies rounding half to even
     - 13.5 / 12.1
     - 18.6 / 17.5
     - 23.5 / 25.0
     - 28.4 / 29.9
   * - Inverse transform halving in 6 of 8 stages, A x4
     - 18.2 / 19.0
     - 24.2 / 24.8
     - 29.1 / 30.0
     - 31.9 / 35.2

The loss is the difference in Es/N0 at equal symbol error rate, read off the reference's
curve. Both lanes start from coefficients trained at high Es/N0 on the same channel and keep
adapting; 100 blocks are counted after 120. The decisions are the signs of the LLRs at the
reset LLR scale.

.. list-table:: Implementation loss (dB) against the floating-point reference
   :header-rows: 1

   * - Es/N0
     - IQ_W 9
     - IQ_W 10
     - IQ_W 11
     - IQ_W 12
     - IQ_W 10, 6 of 8 halvings
   * - OQPSK 7 dB
     - 2.0
     - 0.5
     - 0.0
     - 0.0
     - 0.1
   * - OQPSK 10 dB
     - 2.9
     - 1.2
     - 0.3
     - 0.0
     - 0.1
   * - 8PSK 13 dB
     - 3.2
     - 1.5
     - 0.4
     - 0.2
     - 0.5
   * - 8PSK 16 dB
     - 5.9
     - 2.7
     - 0.6
     - 0.2
     - 0.5

.. figure:: ../build/model/implementation_loss.png

   Symbol error rate of the bit-exact lane for IQ_W 9 to 12 and of the floating-point
   reference. Made by ``python3 -m model.study``.

At IQ_W 10 the lane loses 1.5 to 2.7 dB for 8PSK. IQ_W 11 or 12 keeps the loss under 1 dB
with the arithmetic as specified, and IQ_W 9 does not work. Leaving two of the inverse
transform's eight stages unscaled (the butterflies with delay 2 and 8 keep a + b and a - b,
saturated) costs no width and brings IQ_W 10 to about the loss of IQ_W 11; A then becomes
2^(IQ_W-5) and ERR_SHIFT 6.

Carrier slips
~~~~~~~~~~~~~

At low Es/N0 the block-to-block unwrap of the carrier phase slips by one step of the
estimate's ambiguity, in floating point as in the bit-exact lane. An 8PSK slip rotates the
later symbols by 45 degrees. An OQPSK slip is by 90 degrees and shifts I and Q by half a
symbol, so every later block of the segment is lost, since the stagger statistic resolves the
90-degree ambiguity only in a block without a reference.

.. list-table:: Share of blocks after a slip (reference, flat channel, eight segments of 100
   blocks)
   :header-rows: 1

   * - OQPSK Es/N0
     - 2 dB
     - 3 dB
     - 4 dB
     - 5 dB and above
   * -
     - 54%
     - 8%
     - 6%
     - 0
   * - 8PSK Es/N0
     - 8 dB
     - 9 dB
     - 10 dB
     - 11 dB and above
   * -
     - 70%
     - 38%
     - 5%
     - 0
