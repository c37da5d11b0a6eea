Transforms
----------

``fft_fwd`` and ``fft_inv`` are 256-point radix-2^2 single-path delay feedback (SDF)
pipelines that take and give one complex ``IQ_W``-bit sample per ``clk_lane`` cycle. The
forward transform decimates in frequency. It takes a block in natural order and gives it in
bit-reversed order, so output position p carries bin k = bitrev8(p). The inverse transform
decimates in time and is the forward one transposed. It takes the positions in that same
bit-reversed order and gives the block in natural order. Between the two, the per-bin stage
works on positions, and no reordering memory is needed.

Both run continuously. ``fft_fwd`` takes the data slots and the error slots in one stream,
and ``fft_inv`` takes the per-bin stage's products. A block is 256 consecutive cycles, and
blocks follow one another on a 256-cycle grid with no gap between them.

Structure
~~~~~~~~~

An SDF stage with delay D pairs positions m and m + D within every group of 2D positions. In
the first half of a group the input is written into the delay line and the line's output,
the previous group's differences, is passed on. In the second half the line returns x(m) as
x(m + D) arrives. The sum is passed on and the difference is written back into the line. The
results stay at the positions of their operands, so each stage computes one step of the
in-place algorithm, and the model (``model/fft.py``) computes exactly that algorithm.

.. list-table:: Stages in stream order
   :header-rows: 1

   * - ``fft_fwd`` stage
     - Line
     - Scaling
     - ``fft_inv`` stage
     - Line
     - Scaling
   * - butterfly D = 128
     - ``u_ffw_dl128``
     - halves
     - butterfly D = 1, +j
     - flops
     - full size
   * - butterfly D = 64, -j
     - ``u_ffw_dl64``
     - halves
     - butterfly D = 2
     - flops
     - full size
   * - twiddle pass 0
     -
     -
     - twiddle pass 2, conjugate
     -
     -
   * - butterfly D = 32
     - flops
     - full size
     - butterfly D = 4, +j
     - flops
     - halves
   * - butterfly D = 16, -j
     - flops
     - halves
     - butterfly D = 8
     - flops
     - full size
   * - twiddle pass 1
     -
     -
     - twiddle pass 1, conjugate
     -
     -
   * - butterfly D = 8
     - flops
     - full size
     - butterfly D = 16, +j
     - flops
     - halves
   * - butterfly D = 4, -j
     - flops
     - halves
     - butterfly D = 32
     - flops
     - full size
   * - twiddle pass 2
     -
     -
     - twiddle pass 0, conjugate
     -
     -
   * - butterfly D = 2
     - flops
     - full size
     - butterfly D = 64, +j
     - ``u_ffi_dl64``
     - halves
   * - butterfly D = 1, -j
     - flops
     - halves
     - butterfly D = 128
     - ``u_ffi_dl128``
     - full size

The second butterfly of each forward radix-2^2 pair multiplies the pairs whose second element
lies in the last quarter of a group of 4D positions by -j. In the inverse transform the first
butterfly of each pair multiplies the difference of those pairs by +j.

Scaling
~~~~~~~

Each butterfly either halves its results or keeps them at full size and saturates them to W
bits. The choice is the parameter ``HALVE`` of each unit, an 8-bit mask in which bit k belongs
to the butterfly with delay 2^k, and it is the same at every ``IQ_W``.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``HALVE``
     - Halving butterflies
     - Output
   * - ``fft_fwd``
     - 8'b1101_0101
     - D = 128, 64, 16, 4, 1
     - DFT / 32
   * - ``fft_inv``
     - 8'b0101_0100
     - D = 64, 16, 4
     - sum of the inverse DFT / 8

The forward transform takes the lane's samples at their nominal level, 10 dB under full scale,
and the 8-bit samples already clip at 127. Its first pair therefore halves in both
butterflies and every later pair in its second, so a noise-like block never runs above its
input's level, while its spectrum leaves the unit at half the input's rms instead of 1/16 of
it. The inverse transform takes the per-bin products about 8 dB under full scale with a
peaked spectrum. Its first pair keeps both butterflies and every later pair halves in its
first, so the level rises to the output's within the first pair and then holds, and the last
stage rounds nothing. The two gains together are 256 / (32 x 8) = 1, so a block through both
transforms comes back at its own scale.

The schedule rests on the lane's bit-exact model, and the section on the algorithm gives the
study. With every stage halving, a noise-like spectrum stays 4 bits under full scale, the
symbols lie 6 bits under it, and the lane reaches only 12 dB of noise-free MER at ``IQ_W`` = 9.
With the schedule the same lane reaches 27.5 dB (OQPSK) and 28.0 dB (8PSK).

Arithmetic
~~~~~~~~~~

W stands for ``IQ_W`` and t for the exact sum or difference of a pair (W + 1 bits).

.. list-table::
   :header-rows: 1

   * - Pair
     - Result at position m
     - Result at position m + D
   * - plain
     - a + b
     - a - b
   * - forward, -j
     - (a_re + b_im, a_im - b_re)
     - (a_re - b_im, a_im + b_re)
   * - inverse, +j
     - a + b
     - (b_im - a_im, a_re - b_re)

A halving butterfly gives sat_W((t + 1) >>> 1) of each part and a full-size one sat_W(t). Here
a is the element at position m and b the one at m + D. The trivial factor is folded into the
choice of operands, and no W-bit value is negated on its own, because -(-2^(W-1)) does not fit
in W bits. A halved sum cannot leave W bits. A halved difference leaves them in one case only,
u = 2^(W-1) - 1 and v = -2^(W-1), where (u - v + 1) >>> 1 = 2^(W-1). The hardware decodes that
operand pattern beside the adder, so the clamp adds no delay after the carry chain. At full
size the overflow shows as bits W and W - 1 of t differing, and a multiplexer after the carry
chain replaces t by the limit of its sign.

The butterflies round half up. Half up errs by 0 or +1/2, so half of its mean square error of
1/8 LSB^2 is a fixed mean of +1/4. Round half to even, or ORing the dropped bit into the LSB,
has the same mean square error and no mean. Through the later stages the mean of half up
collects in a few places. The forward transform's collects in the bins next to DC, and the
inverse's in the first output positions, which lie in the overlap that the lane discards. With
this schedule half up therefore leaves less error on the valid samples than either unbiased
rule.

The twiddle products use ``cmul`` with the Q14 table TW16 (``model/tables.py``):

* forward, W^e = C[e] - j S[e]: re = sat_W(rnd(xr C + xi S, 14)), im = sat_W(rnd(xi C - xr S, 14))
* inverse, C[e] + j S[e]: re = sat_W(rnd(xr C - xi S, 14)), im = sat_W(rnd(xi C + xr S, 14))

Pass p works on spans of 256 >> 2p positions. At position q of a span the exponent is
e = n (k1 + 2 k2) 4^p, where n = q mod (span / 4), k1 is bit (span / 2) of q and k2 is bit
(span / 4). The exponents reach 189, 180 and 144 in passes 0, 1 and 2. A twiddle of 1
(e = 0) multiplies by 16384 and is exact, so it takes no special case.

Precision
~~~~~~~~~

For a block that reaches no clamp, a halving butterfly adds at most 0.5 LSB to each component
and never enlarges an error that it receives, a full-size one adds nothing but can double an
error, and a twiddle product turns an error without growing it and adds at most 0.5 LSB to each
component. With the schedule this bounds the error at 26.4 LSB in magnitude (forward) and
20.0 LSB (inverse) at ``IQ_W`` = 9. The measured error of noise-like blocks is 1.5 LSB rms in
both and at most 9.5 LSB.

.. list-table:: Signal-to-quantisation-noise ratio of one transform on Gaussian blocks, the
   forward transform's 10 dB under full scale (the lane's nominal input), the inverse
   transform's 20 dB under (its output then lies 14 dB under full scale, where the symbols
   are)
   :header-rows: 1

   * - IQ_W
     - 9
     - 10
     - 11
     - 12
   * - ``fft_fwd``
     - 28.7 dB
     - 34.8 dB
     - 40.8 dB
     - 46.8 dB
   * - ``fft_inv``
     - 30.4 dB
     - 36.4 dB
     - 42.5 dB
     - 48.5 dB
   * - ``fft_fwd``, every stage halving
     - 14.1 dB
     - 20.1 dB
     - 26.1 dB
     - 32.2 dB
   * - ``fft_inv``, every stage halving
     - 4.3 dB
     - 10.3 dB
     - 16.3 dB
     - 22.3 dB

Twiddle table
~~~~~~~~~~~~~

``rtl/fft_twiddle_rom.sv`` is generated by ``model/gen_fft_rom.py`` from ``model/tables.py``.
It holds the quarter wave, C[r] and S[r] for r = 0 to 63, each 15 bits unsigned. A second
register stage turns the pair by e / 64 quarter turns, giving (C, S), (-S, C), (-C, -S) or
(S, -C). The
generator rebuilds all 256 entries in this way and stops if any differs from the table. The
table's rounding (floor(16384 x + 0.5)) is symmetric at every entry, so none differs. The ROM
has two cycles of latency. Its exponent comes from a counter that runs three cycles ahead of
the data, so the twiddle reaches the multiplier together with its element.

Delay lines in SRAM
~~~~~~~~~~~~~~~~~~~

The lines of 128 and 64 words are 256-word circular buffers in the 256x32 macros. Port 0
writes every cycle and port 1 reads every cycle, and both chip selects stay low. The clock
gate of the engine stops the line, and the chip select does not.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value in cycle c
   * - ``addr0``
     - wptr(c) = c mod 256, counted from reset
   * - ``din0``
     - feedback formed in cycle c - 1 (registered), re in [W-1:0], im in [16+W-1:16], other bits 0
   * - ``addr1``
     - wptr(c) - (D - 3) mod 256
   * - ``dout1``
     - word of ``addr1`` from cycle c - 2, registered in the wrapper

A word is written in cycle t + 1 and read from cycle t + D - 2, so it returns in cycle t + D.
The loop from the butterfly through the line and back is exactly D cycles. The two
addresses always differ by D - 3 (61 or 125), so the ports never meet on one word. The
buffer needs only D - 2 words, and the full 256 words are used so that both 8-bit pointers
wrap by themselves. The line shifts whether or not a block is valid. The first block after
reset reads back only words that it has written itself.

Latency
~~~~~~~

An element that enters in cycle c leaves from the same position in cycle c + 269. Position 0
of a block leaves 269 cycles after position 0 enters, and 14 cycles after the block's last
sample has entered. The delay lines account for 255 cycles (128 + 64 + ... + 1). The other
14 are registers: one output register in each of the eight butterflies and two in each of the
three twiddle multipliers. An add of W + 1 bits and a W x 16 multiply each take close to one
12.5 ns cycle at the slow corner, so neither can share its cycle with the next stage. The input
goes straight into the first butterfly, so the stream must come from registers. One more
register there would exceed the 14 cycles that the critical loop allows each transform.

.. list-table:: Cycles from a unit's input to each stage's input
   :header-rows: 1

   * - ``fft_fwd`` stage
     - Cycle
     - ``fft_inv`` stage
     - Cycle
   * - D = 128
     - 0
     - D = 1
     - 0
   * - D = 64
     - 129
     - D = 2
     - 2
   * - twiddle pass 0
     - 194
     - twiddle pass 2
     - 5
   * - D = 32
     - 196
     - D = 4
     - 7
   * - D = 16
     - 229
     - D = 8
     - 12
   * - twiddle pass 1
     - 246
     - twiddle pass 1
     - 21
   * - D = 8
     - 248
     - D = 16
     - 23
   * - D = 4
     - 257
     - D = 32
     - 40
   * - twiddle pass 2
     - 262
     - twiddle pass 0
     - 73
   * - D = 2
     - 264
     - D = 64
     - 75
   * - D = 1
     - 267
     - D = 128
     - 140
   * - output
     - 269
     - output
     - 269

Ports
~~~~~

Both units have the parameter ``IQ_W`` (default 10, range 9 to 12) and the halving mask
``HALVE`` (section Scaling), whose default is the specification's at every ``IQ_W``. ``clk_b``
clocks the stage with the 128-word line and its macro. ``clk_c`` clocks everything else,
including the 64-word stage and its macro. The two are gated clones of ``clk_lane``, enabled
together. Only the 2 x ``IQ_W`` data bits between the 128-word stage and its neighbour pass from
one to the other. Each stage keeps its own position counter, so no control signal passes
between them.

.. list-table:: ``fft_fwd``
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Contract
   * - ``clk_b``, ``clk_c``
     - in
     -
     - clock of row B (stage D = 128), of row C (the rest and the output)
   * - ``rst_n``
     - in
     - async
     - active low, clears the tags and the counters, not the data
   * - ``fin_valid``, ``fin_first``, ``fin_kind[1:0]``, ``fin_blk[1:0]``
     - in
     - ``clk_c``
     - block start when valid and first are both high, kind and blk taken then
   * - ``fin_idx[7:0]``
     - in
     - ``clk_c``
     - not used, because the position follows from the block start
   * - ``fin_re``, ``fin_im`` [IQ_W-1:0]
     - in
     - ``clk_b``, ``clk_c``
     - sample at the position, from registers
   * - ``fo_valid``, ``fo_first``, ``fo_kind``, ``fo_blk``, ``fo_idx[7:0]``
     - out
     - ``clk_c``
     - registered tags, 269 cycles after the input, ``fo_idx`` = output position
   * - ``fo_re``, ``fo_im`` [IQ_W-1:0]
     - out
     - ``clk_c``
     - registered, bin bitrev8(``fo_idx``) of the DFT / 32
   * - ``ffw128_csb0``, ``ffw128_web0``, ``ffw128_addr0[7:0]``, ``ffw128_din0[31:0]``
     - out
     - ``clk_b``
     - ``u_ffw_dl128`` port 0, write every cycle
   * - ``ffw128_csb1``, ``ffw128_addr1[7:0]``
     - out
     - ``clk_b``
     - ``u_ffw_dl128`` port 1, read every cycle
   * - ``ffw128_dout1[31:0]``
     - in
     - ``clk_b``
     - wrapper's registered read data, 2 cycles after ``ffw128_addr1``
   * - ``ffw64_*``
     - 
     - ``clk_c``
     - ``u_ffw_dl64``, as for ``ffw128_*``

``fft_inv`` has the same ports with the input stream ``y_*``, the output stream ``iv_*`` and
the macro ports ``ffi64_*`` (``u_ffi_dl64``, ``clk_c``) and ``ffi128_*`` (``u_ffi_dl128``,
``clk_b``). Its output stream and tags are registered on ``clk_b``, in the stage that drives
them. ``iv_idx`` is the time index of the block. Positions 64 to 255 are the 192 valid samples
and 0 to 63 the overlap. The unit passes all 256 positions, and the carrier stage skips the
overlap by position.

Stream and tags
~~~~~~~~~~~~~~~

A block starts in the cycle in which valid and first are both high. It occupies the next 256
cycles, position 0 to 255, and kind and blk are taken at its start. The output carries each
block's valid, kind and blk for all 256 positions, with first at position 0 and the position
in ``fo_idx`` or ``iv_idx``. A slot of 256 cycles that begins without a block start is output
with valid low, whatever its samples are. Blocks never mix, so samples in such a slot do not
reach any block, and the upstream units feed zeros there. A block of kind 0 with valid high
passes like any other.

The block start reloads a position counter in every stage and in the tag logic. A block that
starts on the 256-cycle grid of the previous one changes nothing. A block that starts off the
grid is taken whole if no block has entered for 269 cycles before it, because every stage
then holds only finished work. Otherwise up to two blocks still in flight are corrupted.
``lane_seq`` starts slots on its own grid, so this happens only after a reset of part of the
lane. The clock gates must leave both clocks running from a block's first input to its last
output (525 cycles).

After ``rst_n`` the tags read valid low until the first block comes out. The data registers
and delay lines are not reset. The first block after reset combines only samples of its own,
so it is exact, and the outputs before it are marked invalid.

Verification
~~~~~~~~~~~~

``model/tests/test_fft.py`` checks the model against numpy, scaled by the schedule's gains,
within the bound above, for the schedule and for every stage halving. It also covers an
impulse, a constant, tones and single bins, the inverse of the forward, the round trip at unit
gain, full-scale blocks that reach the clamps of the twiddles, of the halving differences and
of the full-size stages, and a second implementation that streams blocks through the stages as
the RTL does and agrees bit for bit, with the schedule and with other masks. It reads the
``HALVE`` defaults out of the RTL and compares them with the model's schedule.
``tests/unit/run_fft.sh`` runs the unit testbenches ``fft_fwd_tb`` and ``fft_inv_tb`` for
``IQ_W`` = 9, 10 and 12 with the macros' simulation models. The vectors (``tests/cases/fft/``,
written by ``python3 -m model.gen_fft_vectors``) hold 12 blocks of 256 samples in 3,753
cycles. The blocks run back to back over data, error and kind-0 slots, with an empty slot of
random samples and a gap that moves the grid, and the generator stops unless they reach all
three kinds of clamp. The benches compare valid in every cycle and every field of every valid
output, 2,560 outputs per run, and so check the 269-cycle latency too.
