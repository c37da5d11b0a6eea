Transforms
----------

``fft_fwd`` and ``fft_inv`` are 256-point radix-2^2 single-path delay feedback (SDF)
pipelines that take and give one complex ``IQ_W``-bit sample per ``clk_lane`` cycle. The
forward transform decimates in frequency: it takes a block in natural order and gives it in
bit-reversed order, so output position p carries bin k = bitrev8(p). The inverse transform
decimates in time and is the forward one transposed: it takes the positions in that same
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
     - ``fft_inv`` stage
     - Line
   * - butterfly D = 128
     - ``u_ffw_dl128``
     - butterfly D = 1, +j
     - flops
   * - butterfly D = 64, -j
     - ``u_ffw_dl64``
     - butterfly D = 2
     - flops
   * - twiddle pass 0
     -
     - twiddle pass 2, conjugate
     -
   * - butterflies D = 32, 16 (-j)
     - flops
     - butterflies D = 4 (+j), 8
     - flops
   * - twiddle pass 1
     -
     - twiddle pass 1, conjugate
     -
   * - butterflies D = 8, 4 (-j)
     - flops
     - butterflies D = 16 (+j), 32
     - flops
   * - twiddle pass 2
     -
     - twiddle pass 0, conjugate
     -
   * - butterflies D = 2, 1 (-j)
     - flops
     - butterfly D = 64 (+j)
     - ``u_ffi_dl64``
   * -
     -
     - butterfly D = 128
     - ``u_ffi_dl128``

The second butterfly of each forward radix-2^2 pair multiplies the pairs whose second element
lies in the last quarter of a group of 4D positions by -j. In the inverse transform the first
butterfly of each pair multiplies the difference of those pairs by +j.

Arithmetic
~~~~~~~~~~

W stands for ``IQ_W``. Every butterfly halves its results, so the transforms never overflow
between stages:

.. list-table::
   :header-rows: 1

   * - Pair
     - Result at position m
     - Result at position m + D
   * - plain
     - (a + b + 1) >>> 1
     - sat_W((a - b + 1) >>> 1)
   * - forward, -j
     - (a_re + b_im + 1) >>> 1, sat_W((a_im - b_re + 1) >>> 1)
     - sat_W((a_re - b_im + 1) >>> 1), (a_im + b_re + 1) >>> 1
   * - inverse, +j
     - (a + b + 1) >>> 1
     - sat_W((b_im - a_im + 1) >>> 1), sat_W((a_re - b_re + 1) >>> 1)

Here a is the element at position m and b the one at m + D. The trivial factor is folded into
the choice of operands, and no W-bit value is negated on its own, because -(-2^(W-1)) does
not fit in W bits. An addition cannot leave W bits. A subtraction leaves them in one case
only, u = 2^(W-1) - 1 and v = -2^(W-1), where (u - v + 1) >>> 1 = 2^(W-1). That result is
clamped to 2^(W-1) - 1. The hardware decodes the operand pattern beside the adder, so the
clamp adds no delay after the carry chain.

The twiddle products use ``cmul`` with the Q14 table TW16 (``model/tables.py``):

* forward, W^e = C[e] - j S[e]: re = sat_W(rnd(xr C + xi S, 14)), im = sat_W(rnd(xi C - xr S, 14))
* inverse, C[e] + j S[e]: re = sat_W(rnd(xr C - xi S, 14)), im = sat_W(rnd(xi C + xr S, 14))

Pass p works on spans of 256 >> 2p positions. At position q of a span the exponent is
e = n (k1 + 2 k2) 4^p, where n = q mod (span / 4), k1 is bit (span / 2) of q and k2 is bit
(span / 4). The exponents reach 189, 180 and 144 in passes 0, 1 and 2. A twiddle of 1
(e = 0) multiplies by 16384 and is exact, so it takes no special case.

Each transform scales by 1/256 in all: ``fft_fwd`` gives the DFT divided by 256, and
``fft_inv`` gives the inverse DFT (the sum divided by 256), as numpy's ``ifft`` does. A block
through both comes back divided by 256.

Precision
~~~~~~~~~

The rounding error of either transform is at most 11 x 0.5 x sqrt(2) = 7.9 LSB in magnitude,
because no butterfly enlarges an error that it receives and each of the eleven stages adds at
most 0.5 LSB to each component. The measured error is 1.0 LSB rms and at most 3.4 LSB. Of that
error, 0.5 + 0.5j LSB is a bias of the round-half-up rule, present at every output position
and largest at position 0 (2.8 LSB).

.. list-table:: Signal-to-quantisation-noise ratio of one transform, Gaussian block at 12 dB
   below full scale (model against floating point)
   :header-rows: 1

   * - IQ_W
     - 9
     - 10
     - 11
     - 12
   * - ``fft_fwd``
     - 15.0 dB
     - 21.1 dB
     - 27.1 dB
     - 33.1 dB
   * - ``fft_inv``
     - 15.2 dB
     - 21.3 dB
     - 27.2 dB
     - 33.2 dB

A noise-like block keeps only 1/16 of its rms through the 1/256 scaling (the DFT's gain is 16
on such a block), so its spectrum lies 4 bits below full scale. This is what limits these
figures.

Twiddle table
~~~~~~~~~~~~~

``rtl/fft_twiddle_rom.sv`` is generated by ``model/gen_fft_rom.py`` from ``model/tables.py``.
It holds the quarter wave, C[r] and S[r] for r = 0 to 63, each 15 bits unsigned. A second
register stage turns the pair by e / 64 quarter turns: (C, S), (-S, C), (-C, -S), (S, -C). The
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

Both units have the parameter ``IQ_W`` (default 10, range 9 to 12). ``clk_b`` clocks the
stage with the 128-word line and its macro. ``clk_c`` clocks everything else, including the
64-word stage and its macro. The two are gated clones of ``clk_lane``, enabled together. Only
the 2 x ``IQ_W`` data bits between the 128-word stage and its neighbour pass from one to the
other. Each stage keeps its own position counter, so no control signal passes between them.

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
     - registered, bin bitrev8(``fo_idx``) of the DFT / 256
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

``model/tests/test_fft.py`` checks the model against numpy within the bound above. It also
covers an impulse, a constant, tones and single bins, the inverse of the forward, full-scale
blocks that reach both clamps, and a second implementation that streams blocks through the
stages as the RTL does and agrees bit for bit. ``tests/unit/run_fft.sh`` runs the unit
testbenches ``fft_fwd_tb`` and ``fft_inv_tb`` for ``IQ_W`` = 10 and 12 with the macros'
simulation models. The vectors (``tests/cases/fft/``, written by ``model/gen_fft_vectors.py``)
hold 12 blocks of 256 samples in 3,753 cycles. The blocks run back to back over data, error
and kind-0 slots, with an empty slot of random samples and a gap that moves the grid. The
benches compare valid in every cycle and every field of every valid output, 2,560 outputs per
run, and so check the 269-cycle latency too.
