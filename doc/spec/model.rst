Algorithm and numeric constants
-------------------------------

The lane is a frequency-domain equaliser with overlap-save filtering, followed by a
feed-forward carrier estimate and a slicer. The bit-exact model (``model/lane.py``) and its
floating-point counterpart (``model/reference.py``) run the same control flow, so their
difference is the implementation loss of the fixed-point units. The figures in this section
come from ``python3 -m model.study``, run from the repository root, which writes them to
``build/model/`` and prints the figures quoted here (about three minutes on one core).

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
     - b0 on I, b1 on Q, bit 0 sent as +1, b2 always 0
   * - 8PSK
     - Point m at angle (2m + 1) pi / 8, at sample 2i
     - Gray label m ^ (m >> 1) as (b2 b1 b0)

LLRs are positive when the bit is more likely 0. A header is ordinary when ``[31:17]`` is
zero, and then ``[16]`` marks a segment start. A segment-start header may also carry 0x80 in
``[31:24]``, and after reset or a framing error only that marked form is accepted.

The seed and the slicer amplitude assume a nominal input level of 40 (the complex RMS of the
signal in 8-bit steps, 10 dB under 127). The model's test signals have a root-raised-cosine
pulse with roll-off 0.35, transmitted over +-8 symbols, and a dispersive channel with a main
path and echoes of -12 dB at 1.5 samples and -20 dB at 3 samples.

Matched-filter seed
~~~~~~~~~~~~~~~~~~~

The coefficients start from the spectrum of the root-raised-cosine matched filter, truncated
to 21 taps (+-5 symbols, which leaves intersymbol interference 55 dB down), and
delayed by 32 samples so that its response is centred in the 65 taps that a 64-sample overlap
allows. Coefficient k (bin k, word ``0x400 + 4k``) is W(k) = kappa G(k) exp(-j 2 pi k 32 / 256),
rounded to Q11 with real part in ``[15:0]`` and imaginary part in ``[31:16]``.

The forward transform gives the DFT divided by 32 and the inverse transform the inverse DFT's
sum divided by 8 (section on the transforms), so the lane computes y = (x * h) / 2048 for
x = s8 2^(IQ_W-8) and h the inverse DFT of the Q11 coefficients. kappa is set so that a signal
at the nominal level leaves the inverse transform with its 8PSK points at radius A and its
OQPSK components at A / sqrt(2). The seed's largest coefficient is then 0.60 at every
``IQ_W``, because A scales with 2^IQ_W. That leaves 28 dB of the Q11 range for a weaker input
or for the equaliser's gain on a dispersive channel.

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

.. list-table:: Symbol error rate after 80 blocks from the seed (8PSK, IQ_W 9, Es/N0 25 dB,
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

Transform scaling
~~~~~~~~~~~~~~~~~

Each transform has 8 butterflies, and each butterfly either halves its results or keeps them
at full size, saturated (section on the transforms). The schedule decides where the signal
sits against full scale, and so the lane's precision, because every halving and every twiddle
product adds its rounding error at the level of the signal there. The schedule keeps the signal
as high as its peaks allow at every stage, with the same masks at every ``IQ_W``.

* ``fft_fwd`` halves at D = 128, 64, 16, 4 and 1, and gives the DFT divided by 32. Its input
  arrives at the nominal level, 10 dB under full scale, near the most that its peaks allow, so
  no stage may run above it. The first pair halves twice and every later pair once. Forward
  masks that let a stage run above the input's level gain up to 0.5 dB of noise-free MER at
  the nominal level, but clamp about 30 times in 24 blocks at 6 dB under full scale.
* ``fft_inv`` halves at D = 64, 16 and 4, and gives the inverse DFT's sum divided by 8. Its
  input, the per-bin product, sits about 8 dB under full scale with a peaked spectrum. The first
  pair keeps both stages, which raises the level to the output's, and every later pair halves
  once, so the level then holds and the output stage rounds nothing.
* The symbols leave at A = 48 2^(IQ_W-9), 14.5 dB under full scale. A is the largest amplitude
  that keeps about 5 dB of headroom at every stage of the inverse transform in the worst case
  below. Of the 126 inverse masks with 3 or 4 halvings, at amplitudes 32 to 64 and with the
  forward mask above, none with 5 dB of headroom gives more noise-free MER, and the best with
  3 dB of headroom gives 0.7 / 1.1 dB more.
* The butterflies round half up. Half up, round half to even and ORing the dropped bit into
  the LSB all err by 1/8 LSB^2 on average. Half of half up's error is a fixed mean of 1/4 LSB,
  which collects in the bins next to DC (forward) and in the first output positions, which lie
  in the discarded overlap (inverse), while the unbiased rules' error is all noise. With this
  schedule half up gives up to 0.9 dB more noise-free MER than either (0.1 dB less in one
  case).

With every stage halving, the comparison case in the tables below, a noise-like spectrum leaves
``fft_fwd`` 4 bits under full scale and the symbols leave ``fft_inv`` at A = 2^(IQ_W-7), 6 bits
under it.

.. list-table:: Noise-free MER of the bit-exact lane (OQPSK / 8PSK, dB; seed, flat channel,
   three streams of 10 blocks)
   :header-rows: 1

   * - Arithmetic
     - IQ_W 9
     - IQ_W 10
     - IQ_W 11
     - IQ_W 12
   * - Schedule above, half up (specified)
     - 27.5 / 28.0
     - 32.3 / 34.5
     - 34.5 / 38.8
     - 35.2 / 41.1
   * - Every stage halving, A = 2^(IQ_W-7)
     - 11.9 / 11.7
     - 17.4 / 16.7
     - 22.7 / 23.8
     - 28.1 / 28.6
   * - Schedule above, dropped bit ORed into the LSB
     - 27.5 / 27.6
     - 31.9 / 33.6
     - 34.2 / 38.2
     - 35.0 / 41.0
   * - Schedule above, half to even
     - 27.6 / 27.6
     - 31.8 / 33.8
     - 34.3 / 38.2
     - 35.2 / 40.9

The floating-point lane reaches 34.1 / 42.4 dB, limited by the truncated seed and the 8-bit
input. At ``IQ_W`` = 9 the two transforms and the other roundings of the lane (the per-bin
products, the derotation) contribute about equally. With both transforms exact the lane reaches
31 / 32 dB.

The schedule leaves the input level free within a wide range. The table gives the noise-free
MER with the seed made for the level, and the clamped results of both transforms over the
same 60 blocks. At 6 dB under full scale the 8-bit samples themselves clip now and then.

.. list-table:: Noise-free MER (OQPSK / 8PSK, dB) and clamps against the input level, IQ_W 9
   :header-rows: 1

   * - Input level
     - 6 dB under full scale
     - 10 dB under (nominal)
     - 14 dB under
   * - Schedule above
     - 28.6 / 28.7, 4 clamps (forward)
     - 27.5 / 28.0, none
     - 26.1 / 26.3, none
   * - Every stage halving
     - 12.3 / 12.0, 15 clamps (forward)
     - 11.9 / 11.7, 15 clamps (forward)
     - the seed exceeds the Q11 coefficients

The headroom is the distance from the largest part at each point of the lane to full scale,
over 40 blocks on the dispersive channel. A negative headroom means clamped results, and the
number of clamped parts follows in brackets. The error stream clamps large decision errors
while the lane converges from a seed made for another level, which only limits the step. The
inverse transform never clamps, also not while the lane converges from the seed with the input
4 dB above nominal.

.. list-table:: Headroom at IQ_W 9, dB (worst stage)
   :header-rows: 1

   * - Case
     - Forward, data
     - Error stream
     - Forward, errors
     - Per-bin Y
     - Inverse
     - Output
   * - OQPSK 4 dB, trained
     - +0.6
     - +0.5
     - +4.0
     - +8.6
     - +4.9
     - +7.1
   * - 8PSK 10 dB, trained
     - +2.4
     - +4.6
     - +6.0
     - +8.1
     - +5.4
     - +8.6
   * - OQPSK 4 dB, 6 dB under full scale, from the seed
     - -3.3 (174)
     - 0.0 (33)
     - 0.0
     - +4.9
     - +0.7
     - +4.2
   * - 8PSK 10 dB, 6 dB under full scale, from the seed
     - -1.6 (23)
     - 0.0 (11)
     - +0.3
     - +4.5
     - +1.1
     - +6.0
   * - 8PSK 16 dB, 14 dB under full scale, from the seed
     - +7.1
     - +4.6
     - +5.1
     - +8.8
     - +6.3
     - +11.0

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
     - 48
     - 34
     - (44, 18)
     - 2
     - 5
     - 8
   * - 10
     - 96
     - 68
     - (89, 37)
     - 2
     - 7
     - 4
   * - 11
     - 192
     - 136
     - (177, 73)
     - 2
     - 9
     - 2
   * - 12
     - 384
     - 272
     - (355, 147)
     - 2
     - 11
     - 1

A follows from the schedule (section above). ERR_SHIFT sets the error's gain into the error
slot. At 2 the rotated errors stay unclamped up to 1.3 A, so the error slot keeps its
headroom at OQPSK 4 dB, and with the step shift mu moved by the same amount ERR_SHIFT hardly
matters. From 0 to 4 the converged MER stays within 0.2 dB. Per bin, the update of an 8PSK
block contracts the coefficient error by about ``96 abs(Z(k))^2 2^(ERR_SHIFT - mu - 19)``, with
``abs(Z(k))`` in LSB of the forward transform's output (the 96 symbol errors of the block, and
the two transforms' 2^-(5 + 3)). ``abs(Z)^2`` grows as 4^IQ_W, so mu = 2 IQ_W - 13 keeps one
adaptation rate at every width, the rate that IQ_W 11 and 12 have with every stage halving.
IQ_W 9 with every stage halving gets an eighth of it, at mu = 0, the fastest that the register
allows.

.. list-table:: ERR_SHIFT and mu against convergence (8PSK, Es/N0 16 dB, tau -12.5 samples,
   dispersive channel, 200 blocks from the seed, final MER and block from which the 5-block
   mean stays within 1 dB of it)
   :header-rows: 1

   * - ERR_SHIFT, mu at IQ_W 9
     - IQ_W 9
     - IQ_W 12 (mu + 6)
   * - 0, 3
     - 15.4 dB, 26
     - 15.8 dB, 28
   * - 2, 5 (specified)
     - 15.5 dB, 28
     - 15.8 dB, 28
   * - 4, 7
     - 15.6 dB, 32
     - 15.8 dB, 30
   * - 2, 4
     - 15.2 dB, 19
     - 15.5 dB, 19
   * - 2, 6
     - 15.6 dB, 50
     - 15.9 dB, 58

The LLR scale maximises the mutual information between the 5-bit LLRs and the coded bits at
OQPSK 5 dB and 8PSK 12 dB together. It falls as 1 / A, 8 2^(9-IQ_W). The information at the
reset value is within 0.001 bit per bit of the best scale at every width (IQ_W 9: 0.781 and
0.940 bit per bit). At IQ_W 11 and 12 only the register's steps 1, 2 and 3 lie near the best.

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
     - IQ_W 9
     - IQ_W 10
     - IQ_W 12
     - IQ_W 9, every stage halving
   * - OQPSK, 10 dB, tau -12.5
     - 5.8 dB
     - 10.0 dB, 18
     - 9.9 dB, 10
     - 10.0 dB, 17
     - 10.0 dB, 10
     - 7.9 dB, 51
   * - OQPSK, 10 dB, tau +9.25
     - 6.6 dB
     - 10.0 dB, 10
     - 9.9 dB, 10
     - 10.0 dB, 10
     - 10.0 dB, 10
     - 7.8 dB, 43
   * - 8PSK, 16 dB, tau -12.5
     - 9.2 dB
     - 15.8 dB, 28
     - 15.5 dB, 28
     - 15.7 dB, 28
     - 15.8 dB, 28
     - 9.6 dB, 8
   * - 8PSK, 16 dB, tau +9.25
     - 9.3 dB
     - 15.8 dB, 28
     - 15.6 dB, 30
     - 15.8 dB, 28
     - 15.8 dB, 28
     - 9.7 dB, 36

The seed is made for the nominal level. With the input 6 dB under full scale the lane starts
4 dB above A (MER 1.2 dB for OQPSK, 2.6 dB for 8PSK at tau -12.5) and is within 1 dB of its
final MER from block 10 (OQPSK) and 19 (8PSK). The final MER, 9.2 and 14.9 dB, lies 0.7 and
0.6 dB under the nominal case's, the cost of the 8-bit samples that clip. With the input 14 dB
under full scale it converges to the nominal case's MER (10.1 and 15.7 dB) more slowly, from
block 34 and 71, because the step scales with the input's power.

.. figure:: ../build/model/convergence_oqpsk.png

   OQPSK: MER per block and the coefficients' distance to their final value, from the seed.
   Made by ``python3 -m model.study``.

.. figure:: ../build/model/convergence_8psk.png

   8PSK: MER per block and the coefficients' distance to their final value, from the seed.
   Made by ``python3 -m model.study``.

Implementation loss
~~~~~~~~~~~~~~~~~~~

The loss is the difference in Es/N0 at equal symbol error rate, read off the floating-point
reference's curve. Both lanes start from coefficients trained at high Es/N0 on the same
channel and keep adapting, and 300 blocks (28,800 symbols) are counted after 120. The decisions
are the signs of the LLRs at the reset LLR scale. Each design is measured against its own
reference, which has its A, ERR_SHIFT and mu. At 16 dB the reference makes about 30 symbol
errors, so the loss there is known to about 0.2 dB. At OQPSK 4 dB and 8PSK 10 dB carrier slips
decide the symbol error rate of both lanes, and the loss there is not meaningful. "None" means
fewer symbol errors than the reference.

.. list-table:: Implementation loss (dB) against the floating-point reference
   :header-rows: 1

   * - Es/N0
     - IQ_W 9
     - IQ_W 10
     - IQ_W 11
     - IQ_W 12
     - IQ_W 9, every stage halving
     - IQ_W 10, every stage halving
   * - OQPSK 7 dB
     - 0.03
     - 0.01
     - 0.01
     - 0.00
     - 1.12
     - 0.47
   * - OQPSK 10 dB
     - 0.14
     - 0.03
     - 0.02
     - none
     - 2.66
     - 0.80
   * - 8PSK 13 dB
     - 0.19
     - 0.08
     - 0.04
     - 0.03
     - 3.62
     - 1.58
   * - 8PSK 16 dB
     - 0.39
     - 0.20
     - 0.18
     - 0.16
     - 5.64
     - 2.69

The MER of the bit-exact lane at IQ_W 9 is at most 0.2 dB under the reference's (8PSK 16 dB:
15.6 against 15.8 dB). IQ_W 9 keeps every loss at 0.4 dB or less, where every stage halving
loses 1.1 to 5.6 dB, and the wider widths gain at most 0.2 dB more.

.. figure:: ../build/model/implementation_loss.png

   Symbol error rate of the bit-exact lane for IQ_W 9 to 12 and of the floating-point
   reference, with IQ_W 9 and 10 with every stage halving. Made by ``python3 -m model.study``.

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
