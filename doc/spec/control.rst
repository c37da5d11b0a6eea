Control
-------

Three units carry no arithmetic. ``intake`` takes the sample beats, frames them into blocks
and keeps up to four blocks in ``u_intake_buf``. ``lane_seq`` decides in which 256-cycle slot
each block enters the forward transform, once as data and once as its decision errors. It keeps
each block's header and register fields, takes the soft FIFO's credit, and enables the engine
clocks. ``clk_rst`` holds the root clock multiplexers, the engine clock gates and the reset
synchronisers. All three run on the lane root clock, which is never gated.

Intake formats
~~~~~~~~~~~~~~

A block is one header beat followed by 128 sample beats. A beat is taken in a cycle with
``s_valid`` and ``s_ready`` both high.

.. list-table:: Beat formats
   :header-rows: 1

   * - Beat
     - [31:24]
     - [23:17]
     - [16]
     - [15:0]
   * - sample
     - Q of sample 2j+1
     - I of sample 2j+1, [23:16]
     - (part of I)
     - Q of sample 2j [15:8], I of sample 2j [7:0]
   * - ordinary header
     - 0
     - 0
     - start of segment
     - tau, signed, 1/1024 sample
   * - segment-start header
     - 0x80
     - 0
     - 1
     - tau

Samples are 8-bit two's complement and limited to -127..127 by the distributor. Each
component enters the forward transform as the ``IQ_W``-bit value s8 * 2^(IQ_W-8).

Framing and resynchronisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Framing is by count. After a header the next 128 beats are the block's samples, and the beat
after them must be a header again. Both header forms are accepted there, and bit 16 of either
marks a segment start. A beat of any other form at a header position is a framing error.
``framing_err`` then pulses for one cycle (``lane_regs`` counts it), the block is dropped, and the
intake discards beats until a segment-start header. After reset the intake starts in the same
discarding state. While discarding, only the segment-start form opens a block. A beat in the
ordinary form is discarded there, because a sample beat whose second sample is Q = 0 and
I = 0 or 1 reads the same. Q = -128 never occurs in a sample beat, so the segment-start header
cannot be imitated by samples.

A dropped block takes no slot and causes no coefficient update. The block that resynchronises
is a segment start, so it also clears the carrier's unwrap reference.

Flow control
~~~~~~~~~~~~

``s_ready`` comes straight from a flop. It is low during reset, while ``CTRL.enable`` is 0, and
on a block's last beat in two cases. D_n is the data slot start of the block before, and E_n
its error slot start.

- The block before has not finished its data slot, so the beat waits until D_n + 256.
- ``hold_last`` from ``lane_seq`` is high, so the beat is not taken from D_n + 511 to E_n.

Both cases make up rule 3 of the slot schedule, and the second is explained under last-beat
hold. With the input saturated, a block's last beat is taken in cycle D_n + 256, the cycle in
which the slot of the block before becomes free. The block then waits one slot for its own data
slot at D_n + 512, and the second case never arises.

Rule 3 also keeps the slot being written free without a check of its own. That slot last held
the block four back, whose data slot ended before that of the block two back, for which the
block just before waited. At most three slots are therefore in use at once, one being read,
one complete and one filling.

A beat offered while ``CTRL.enable`` is 0 waits. A block in progress keeps its position and
continues when the lane is enabled again.

Data slots
~~~~~~~~~~

``lane_seq`` starts a data slot with a one-cycle ``rd_start`` in the slot's first cycle S,
with the buffer slot in ``rd_slot``. Port 1 of ``u_intake_buf`` reads one beat every second
cycle, and position n of the block reaches the forward transform's input in cycle S + 4 + n.
The upper sample of a beat comes from a 16-bit holding register, not from a second read.
Outside a data slot ``intake`` drives zero samples, so that the top can combine them with the
derotator's error stream by OR.

Slot schedule
~~~~~~~~~~~~~

Time is divided into 256-cycle slots. While a block is inside the transforms, the next slot must
start a multiple of 256 cycles after the last one, so the slots of a busy lane lie on one grid.
Once 525 cycles have passed since the last slot start, the transforms hold nothing that a start
off the grid could corrupt, and a data slot may start in any cycle. The grid then runs from that
slot. After reset the lane counts as idle in this sense, so the first block starts at once.
Slots of both kinds may take any slot of the grid.

Decisions on the grid are made in the last cycle of a slot. A data slot off the grid is decided
in the first cycle in which its block is complete and the other conditions hold. Either way the
decision is registered, so ``rd_start``, ``err_start`` and the slot's tags come from flops in
the slot's first cycle S.

Counted from block n's data slot D_n, the schedule is built as follows.

.. list-table:: Slot rules
   :header-rows: 1

   * - Rule
     - As built
   * - 1 (data slot n+1)
     - The first slot at or after D_n + 512 in whose decision cycle block n+1 is complete,
       block n's credit is granted and ``CTRL.enable`` is 1. The slot lies on the grid, or in
       any cycle once 525 cycles have passed since the last slot start.
   * - 2 (error slot n)
     - The first slot of the grid at or after D_n + 768 in whose decision cycle block n's
       credit is granted, and which data slot n+1 does not take.
   * - 3 (intake)
     - ``s_ready`` is low on block n+1's last beat until cycle D_n + 256, and from D_n + 511 until
       error slot n has started (see flow control and the last-beat hold below).
   * - 4 (no stall)
     - No engine stalls within a slot. Backpressure reaches ``s_ready`` at block boundaries
       only. A short FIFO delays the credit, then the slots, then the intake fills.

When a data slot and an error slot could start in the same slot, the data slot starts and the
error slot takes the next slot. The other order would leave the block behind the data slot
waiting up to 512 cycles. Rule 1 needs no timer of its own, because block n's credit is requested
only from D_n + 512 (see credits).

At full rate this gives D_n+1 = D_n + 512 and E_n = D_n + 768. For any completion times the
rules give the following order.

- E_n is at least D_n + 768.
- Error slot n comes before data slot n+2, which waits for block n+1's credit, requested from
  D_n+1 + 512.
- When data slot n+1 starts first, E_n = D_n+1 + 256 exactly. Block n then holds its credit,
  which data slot n+1 needed, and that slot cannot go to data slot n+2.
- At most two blocks wait for an error slot at once.

``CTRL.enable`` = 0 stops new data slots only. Error slots of blocks already started still
take place, so that every started block delivers its 48 soft beats.

Last-beat hold
~~~~~~~~~~~~~~

A block n+1 that became complete from D_n + 512 on, before error slot n, would be decided first
and take error slot n's place. If error slot n-1 was at D_n + 256, the block would start at
D_n + 768 and move error slot n to D_n + 1,024. If no slot had started since D_n, the block would
start off the grid from D_n + 525 and error slot n would follow 256 cycles later. Block n would
then get its soft beats up to 256 cycles late. No slot rule avoids this. With error slot n-1 at
D_n + 256 and block n+1's last beat at D_n + 511, the next slot is at D_n + 768 at the earliest
and the one after it at D_n + 1,024 at the earliest. Either error slot n or data slot n+1 waits
until then, and the block that waits gets at least 1,339 or 1,340 cycles from its last beat to
its first soft beat. The intake therefore keeps such a block from becoming complete. It does not
take block n+1's last beat from D_n + 511 until error slot n has started.

``lane_seq`` drives ``hold_last`` from a flop. It is high in cycles D_n + 510 to E_n - 1, where n
is the last block whose data slot has started, while error slot n has not started. ``intake``
uses it in the input of its ``s_ready`` flop, so the beat is held from D_n + 511 to E_n and taken
from E_n + 1. A beat taken at D_n + 510 is seen in the decision cycle of D_n + 512. Beats at
E_n - 1 and E_n could do no harm, but the error slot's decision is known only in E_n - 1, and the
block's data slot is E_n + 256 either way. ``hold_last`` applies to any last beat. Only block n+1
can be held by it, because every later block's last beat waits for data slot n+1 to end. Error slot
n-1 needs no hold when it is at D_n + 256, since the first case of flow control keeps block n+1's
last beat until then.

While the soft FIFO drains and ``CTRL.enable`` stays 1, block n's credit is granted in the
decision cycle of D_n + 512. Block n+1 then starts at D_n + 512 if its last beat was taken by
D_n + 510, and otherwise only after error slot n. No slot starts between D_n + 512 and D_n + 768,
so D_n + 768 lies on the grid and E_n = D_n + 768 for every block. The hold changes only the
cycles in which blocks become complete, so every property above, and every argument in the
section on memories, holds with it as before.

An error slot can still move when block n+1 was complete by D_n + 510 but its data slot waited
past D_n + 512 for block n's credit (the FIFO short of room) or for ``CTRL.enable``. The data slot
then goes first and error slot n follows at D_n+1 + 256. The data-first order, the case
E_n = D_n+1 + 256 and the second block waiting for an error slot are reached only in these cases.
They are kept, because the cases remain, and because the other order would delay every later
block by one more slot after the stall.

Restart condition
~~~~~~~~~~~~~~~~~

Every stage of both transforms reloads its position counter at a block start (see the transform
section). A block inside a transform is unharmed by a start a multiple of 256 cycles after its
own, and by a start after it has left. A slot's last element enters the forward transform in
S + 259 and leaves it 269 cycles later. The transform section asks for 269 cycles without input
before a start off the grid, so the next slot may start from S + 525. Every slot passes
``perbin`` into the inverse transform 4 cycles after the forward transform's output, zero
samples in error and idle slots, so the inverse transform sees the same starts 277 cycles later
with the same latency, and the same bound holds. ``lane_seq`` takes the figure as
256 + 255 + the larger of the two transforms' latencies beyond their fill, given as parameters.

A simulation of each transform with two blocks of random samples, the second started 500 to
535 cycles after the first, found the forward transform exact from 522 cycles and the inverse
transform from 513. Closer starts, other than at 512, corrupted up to 22 outputs. The bound of
525 therefore leaves 3 cycles. ``perbin``, ``coef_update``, ``carrier`` and ``derot_slice`` take
their phase from the stream tags or from ``err_start``, never from the grid.

Memories and the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Three memories are shared between a block's data slot and its error slot, and between
neighbouring blocks. The table gives each access in cycles from the slot start that drives it,
from the units' own latencies.

.. list-table:: Accesses by slot (p = position, j = sample, i = symbol)
   :header-rows: 1

   * - Memory and port
     - Access
     - Cycle
   * - ``u_sym`` port 0
     - ``carrier`` writes sample j of block n
     - D_n + 611 + j, up to D_n + 802
   * - ``u_sym`` port 1
     - ``derot_slice`` reads sample j of block n
     - E_n + 47 + j
   * - ``u_sym`` port 0
     - ``derot_slice`` writes error i (odd cycles) and reads it back (even cycles)
     - E_n + 53 + 2i and E_n + 64 + 2i, up to E_n + 254
   * - ``u_spec`` port 0
     - ``perbin`` writes Z of position p at {n mod 2, p}
     - D_n + 275 + p
   * - ``u_spec`` port 1
     - ``coef_update`` reads Z of position p at {n mod 2, p}
     - E_n + 274 + p
   * - ``u_coef`` port 1
     - ``perbin`` reads the bin of position p, in every data and error slot S
     - S + 273 + p
   * - ``u_coef`` port 0
     - ``coef_update`` writes the bin of position p back
     - E_n + 280 + p

Any two slot starts are at least 256 cycles apart. With the order above, each memory is safe.

- ``u_sym``. Derotation of block n starts at E_n + 47, at least D_n + 815, after the carrier's
  last write of the block and no earlier than ``phi`` appears. Block n+1's first write at
  D_n+1 + 611 comes after block n's last access, E_n + 254, which is at most D_n+1 + 510 because
  E_n is at most D_n+1 + 256. Port 0's two users therefore never meet. Block n+1's ``phi``
  appears at D_n+1 + 815, after block n's derotation has taken its own.
- ``u_spec``. Block n's Z is read at least 768 - 1 cycles after it is written. Block n+1 writes
  the other half. Block n+2 rewrites the same half from D_n+2 + 275, and E_n is at most
  D_n+2 - 256, so every word is read at least 257 cycles before it is rewritten. A write and a
  read of one word in one cycle would need two slot starts 1 cycle apart.
- ``u_coef``. A read and a write-back of one bin in one cycle would need a slot starting at
  E_n + 7. In the overlap of E_n's write-backs with the next slot's reads, from that slot's
  S + 273 (at least E_n + 529) to E_n + 535, the writes are of positions 249 to 255 and the reads
  of positions 0 to 6. Every read of block m comes before every write of update n if D_m < E_n
  (its reads end by D_m + 528, at most E_n + 272), and after it if D_m > E_n (the read of position
  p at D_m + 273 + p is at least E_n + 529 + p). A block therefore sees an update whole or not at
  all. Block n+2 always sees update n. Block n+1 sees it only if its data slot starts after E_n.

Update n's last write-back is at E_n + 535 and block n+3's first read at D_n+3 + 273. Since E_n
is at most D_n+2 - 256 and D_n+3 is at least D_n+2 + 512, the update lands at least
768 - 262 = 506 cycles before block n+3's first bin, as at full rate.

Coefficient lag
~~~~~~~~~~~~~~~

Block m uses the update of every block j whose error slot started before its data slot, E_j <
D_m. With the input saturated, E_m-2 = D_m - 256 and E_m-1 = D_m + 256, so the lag is 2. With
blocks paced at one per 1,024 cycles, D_m is at least D_m-1 + 1,024 and E_m-1 = D_m-1 + 768, so
the lag is 1. While the FIFO drains and ``CTRL.enable`` stays 1, a block has lag 2 exactly when
its data slot starts at D_m-1 + 512, that is when its last beat was taken by D_m-1 + 510. Every
other block starts after error slot m-1 and has lag 1. That includes the first block after the
lane has been idle, and a block whose last beat was held by ``hold_last``. A block that waited
past D_m-1 + 512 for a credit or for ``CTRL.enable`` while complete starts before error slot m-1
and has lag 2.

Credits
~~~~~~~

Every block needs room for its 48 soft beats before its error slot, so that derotation never
meets a full FIFO. Block n's request is raised in the decision cycle of D_n + 512, whether or
not block n+1 exists. The last block of a segment thus gets its error slot at D_n + 768 like
any other. ``soft_fifo`` reports ``fifo_free``, its free words as seen on the write side. The
number of words that have been granted but not yet written is kept in ``outstanding``, which
increases by 48 at a grant and decreases by one at each ``fifo_wr``. A credit is granted when
``fifo_free - outstanding`` was 48 or more in the cycle before. The comparison is registered to
keep it off the decision path. This is safe because the difference only grows between grants.
A read raises ``fifo_free``, and a write lowers both terms. A grant can be used in its own cycle.

Block metadata
~~~~~~~~~~~~~~

``lane_seq`` numbers blocks modulo four at the data slot start (``blk``) and keeps one entry
per number. All fields are captured in the decision cycle before the data slot. A register
write therefore applies from the next block whose data slot starts, and a block in flight
keeps its own values.

.. list-table:: Metadata by block number
   :header-rows: 1

   * - Array
     - Source
     - Used by
   * - ``meta_tau``
     - header [15:0]
     - ``perbin``
   * - ``meta_noref``
     - header [16], or ``CTRL.mode`` differs from the previous block's
     - ``carrier``
   * - ``meta_mode``
     - ``CTRL.mode``
     - ``carrier``, ``derot_slice``
   * - ``meta_llr_scale``
     - LLR scale register
     - ``derot_slice``
   * - ``meta_mu``, ``meta_adapt``
     - ``CTRL.mu``, ``CTRL.adapt``
     - ``coef_update``

The unwrap reference is cleared by a segment start and by a mode change. Reset and a dropped
block clear it through the segment-start header on which the intake resynchronises.

Input tags
~~~~~~~~~~

The forward transform's input carries ``fin_valid``, ``fin_first``, ``fin_kind`` (0 idle,
1 data, 2 error), ``fin_blk`` and ``fin_idx`` from flops, with position n in cycle S + 4 + n.
``fin_idx`` follows the grid in every cycle, idle slots included. At a start off the grid it
jumps, from the slot's first cycle, to the new grid. The sample value is the OR of the intake's
and the derotator's streams, which are zero outside their slots.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each engine's enable is registered in ``lane_seq``. The gate's latch therefore sees a settled
value for a whole low phase. The enable rises in the first cycle of a slot that feeds the
engine and stays on until the block's last element and one idle element have left the engine's
pipeline. The output flops thus hold zero or idle tags when the clock stops, except those of
``fft_inv``. Its enable covers data slots only, so an error block that follows a data slot into
the inverse transform is stopped part way, and its output keeps an error element (kind 2)
until the next data slot. The carrier takes kind 1 elements only, so this is never seen
outside ``fft_inv``. A down-counter per
engine is reloaded at each such slot start with the larger of its remainder and the engine's
span. The enable is on in cycles S to S + span - 1.

.. list-table:: Enable spans (cycles from the slot start S)
   :header-rows: 1

   * - Enable
     - Slots
     - Span
     - Covers
   * - ``en_ffw``
     - data, error
     - 531
     - last output at S + 4 + 510 + 14
   * - ``en_perbin``
     - data, error
     - 535
     - plus 4 of ``perbin``
   * - ``en_update``
     - error
     - 543
     - plus 8 to the last write-back. Also on while ``coef_busy``.
   * - ``en_ffi``
     - data
     - 804
     - last output at S + 4 + 765 + 32
   * - ``en_carrier``
     - data
     - 820
     - plus 16 to ``phi`` and the last ``u_sym`` write
   * - ``en_derot``
     - data, error
     - 820 after a data slot, 264 after an error slot
     - the carrier's writes to ``u_sym``, which this gate clocks, and the derotator's run
       (S to S + 260)

All enables are 1 while reset is asserted and fall in the first cycle after it, unless a slot
starts. Every engine is therefore clocked during reset. Its asynchronous reset needs no clock in
silicon. In simulation, however, a flop whose reset is low from time zero clears only on a clock
edge, and an engine behind a closed gate would keep a random start state.

``coef_busy`` comes from ``coef_update`` without a register, so an APB coefficient access
turns the update clock on one cycle after it is requested, even with the lane idle. Engines
take their phase from the stream tags (``first`` and ``idx``), never from a counter that runs
through a gated interval.

Clock structure
~~~~~~~~~~~~~~~

``clk_lane``, ``clk_fec`` and ``pclk`` each pass a root multiplexer, where ``scan_clk``
replaces them while ``test_mode`` is 1. Eight engine gates hang on the lane root. There is one
each for ``perbin``, ``coef_update``, ``carrier`` and ``derot_slice``, and one per macro row
for each transform (``gclk_ffw_b``, ``gclk_ffw_c``, ``gclk_ffi_b``, ``gclk_ffi_c``). Below them
and beside them stand the register and port gates, which stop clocks that run in every cycle of
a block but load in few of them. Every gate is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``)
with the test enable ``scan_en`` (release 1.3), so every gate is open in ``shift`` and follows
its enable in capture and in a functional run with ``test_mode`` at 1. Up to release 1.2 the test
enable was ``test_mode | scan_en``, which held every gate open whenever ``test_mode`` was 1, so
no scan test saw a gate's enable. Each SRAM port gate clocks only its macro port, so from release
1.3 it also clocks an observation flop, ``enable_observed``, which loads the gate's enable and
nothing reads in function. Shifted in opposite to the enable, it shows in capture a gate that
passes or stops an edge against its enable. In the layout each flop stands beside its gate and
is stitched right after its port's select flop. Where the gate's output net runs at most 150 um
to the macro, the flop hangs on that net. Port 1 of ``u_spec`` and port 0 of ``u_sym``, whose nets
run 405 um and 241 um, give the flop a ``clkbuf_2`` of its own, and at port 1 of ``u_sym`` (366
um) the macro's clock pin moves behind a new ``clkbuf_8`` beside the gate, so that the flops'
clock slew and the lane tree's insertion and skew stay within their limits.

.. list-table:: Clock gates of the lane tree
   :header-rows: 1

   * - Gate
     - Clock in
     - Sinks
     - Open in cycle t when
   * - ``u_clk_rst.u_gate_*`` (8)
     - lane root
     - the engine's registers, and the macro ports that the engine owns
     - the engine's enable (Clock-gate enables)
   * - ``u_soft_fifo.g_word[w].u_gate`` (64)
     - lane root
     - the 32 bits of FIFO word w
     - a write to word w is taken in cycle t
   * - ``u_intake_buf.g_gate0``, ``g_gate1``
     - lane root
     - the intake buffer's ``clk0`` and ``clk1``
     - the port's chip select is asserted in cycle t or in cycle t - 1, or the lane reset
       is asserted in cycle t or t - 1
   * - ``u_spec.g_gate0``
     - ``gclk_perbin``
     - ``u_spec`` ``clk0``
     - as above, while ``gclk_perbin`` runs
   * - ``u_spec.g_gate1``, ``u_coef.g_gate0``
     - ``gclk_update``
     - ``u_spec`` ``clk1``, ``u_coef`` ``clk0``
     - as above, while ``gclk_update`` runs
   * - ``u_sym.g_gate0``, ``g_gate1``
     - ``gclk_derot``
     - ``u_sym`` ``clk0`` and ``clk1``
     - as above, while ``gclk_derot`` runs

Each macro's clock pins come from the engine that owns the port. ``u_coef`` port 1 and
``u_spec`` port 0 are on ``gclk_perbin``, and ``u_coef`` port 0 and ``u_spec`` port 1 on
``gclk_update``. ``u_sym`` is on ``gclk_derot`` on both ports, and ``u_intake_buf`` is on the
lane root. The four transform delay lines and ``u_coef`` port 1 are selected in nearly every
cycle that their engine runs, so they have no port gate.

A port gate stays open for the cycle after each access. The macro registers its chip select
at the rising edge and keeps the registered access enabled while its clock is stopped. Without
that edge a port that last wrote an address would still be writing it when the other port
reads it, which is a collision. For the same reason the gate is open while the lane reset is
asserted and in the cycle after, so that a port leaves reset with its power-up state
registered off. The read data is captured by a register on the port's ungated clock in the
cycle after the read, as before. That register now hangs on an ordinary leaf of the branch,
while the macro's clock passes the port gate, so the two no longer arrive together. On the
routed layout of release 1.1 they differ by up to 0.27 ns at ss, in either order, and the
half-cycle reads of the gated ports keep at least 4.1 ns of setup slack. Hold at the macro
inputs is judged by the sign-off and the SRAM margin script as before.

From release 1.3 a FIFO word has no write enable of its own: its gate is its only enable, so
that scan capture sees a gate that opens in the wrong cycle. Up to release 1.2 the word kept an
enable behind its gate, because the test enable held the gate open in ``test_mode``. The gates are placed by the placer beside their sinks. The layout drives
a word or port gate from the hub level of its engine's branch, where a hub inverter and a leaf
inverter would otherwise stand. Up to four such gates on one branch hang on the hubs' net, and
more are driven through ``clkbuf_8`` buffers of up to sixteen gates each. Each gate drives its
sinks directly.

Resets
~~~~~~

``rst_n`` resets the lane and FEC domains. The FEC domain's synchroniser clears its flops
asynchronously, so they clear as soon as ``rst_n`` falls. The lane domain's synchroniser samples
the pin, so ``rst_lane_n`` falls just after the first ``clk_lane`` edge at which it finds
``rst_n`` low, and every flop of the domain then clears at once, whether its clock runs or is
gated. Each domain is released on the second edge of its own root clock after ``rst_n`` rises.
In ``shift`` the synchronisers are bypassed. After a lane reset:

- ``s_ready`` is low during reset and stays low until ``CTRL.enable`` is written, because the
  register file is reset too. A beat offered in the first cycle after reset is not taken.
- The intake buffer is empty, framing is lost and the intake discards beats until a
  segment-start header.
- The lane counts as idle from the first cycle after release, so the first complete block
  starts at once and the grid runs from it. Blocks in flight are abandoned and deliver no soft
  beats. Credits and metadata are cleared. The engine clocks run during reset and stop in the
  first cycle after it.
- The soft FIFO is emptied. The coefficient memory keeps its contents.

The lane reset asserts just after a clock edge because ``u_coef`` keeps its words through it.
Port 0's chip select, write enable and the collision term that forces the select off all come
from lane registers, as do the engine clock enables and the port gates' selects. Cleared in
mid-cycle they would move within the macro's setup and hold window at the next edge, and could
leave a bin with part of a write. Cleared just after an edge, they are steady for the rest of
the cycle before the macro samples them. An access presented in the cycle in which ``rst_n``
falls therefore completes at the edge that ends it, and none is presented after that edge. The
rule at the pins is given with the register interface (Resets).

The lane reset's net reaches about 9,000 flops, and its buffer tree takes most of a cycle at ss
(10.7 ns from the synchroniser's clock to its slowest recovery path), so a clear driven from its
leaves could still reach ``u_coef`` at the next edge. The layout therefore drives the clear and
preset pins of the registers whose outputs reach ``u_coef``'s inputs through logic from a buffer
of their own, fed from the tree's root (Respin at 85 MHz, Reset branch). Every input of ``u_coef`` then settles
before the next edge at every corner, which the project's reset measurement checks on each
layout with the clear arcs timed.

For the assertion the synchroniser's output stage samples the pin itself. If it resolves late,
some flops may clear just after that edge and the rest just after the next one. Such an early
clear can turn port 0's select or write enable off, or lift the collision term so that a
colliding APB write is presented. The address and data come from registers without reset,
loaded at the edge, so the macro still sees a whole access or none at the next edge. A port 1
read in that cycle serves a block that the reset abandons.

No port that has a port gate is selected while the lane reset is asserted. Each of their chip
selects comes from a register that the reset sets to off, and the port gates are open in
reset, so a port selected there would register an access. The transform delay lines are
selected in every cycle, in reset too, and hold nothing that outlives a block.

The minimum low time of ``rst_n`` is 200 ns, set by the APB handshake and derived with the
register interface. The lane domain alone needs ``rst_n`` low for one ``clk_lane`` period and
the flip-flop's setup and resolving time, so that one edge samples it low. The FEC domain
alone would need no more than a cell's reset pulse width, since it clears asynchronously.

Releases 1.0 to 1.7 clear the lane domain as soon as ``rst_n`` falls, so their chip selects can
move anywhere in a cycle (integration notes, Known limitations).

``presetn`` reaches the lane domain only through ``lane_regs``, which samples the APB domain's
reset with a two-flop synchroniser on the lane clock. That reset is released two ``pclk`` edges
after ``presetn`` rises, so it stays low for at least 40 ns. Every ``presetn`` pulse therefore
reaches the lane half. The minimum for the APB domain itself is given with the register
interface.

The critical loop
~~~~~~~~~~~~~~~~~

Block n's decision errors enter the forward transform in its error slot, at D_n + 768 at full
rate. The first of them, at position 64, depends on the carrier estimate of the same block,
which needs the whole inverse transform of its data slot. The table lists the events of one
block at full rate, from the units' own latencies. The same figures were seen in a simulation
of the whole lane.

.. list-table:: Critical loop at full rate (cycles from D_n)
   :header-rows: 1

   * - Event
     - Cycle
     - Step
   * - position 0 at the forward transform's input
     - 4
     - intake read, 4
   * - position 0 at the forward transform's output
     - 273
     - ``fft_fwd`` 255 + 14
   * - position 0 at the inverse transform's input
     - 277
     - ``perbin`` 4
   * - last valid sample (position 255) out of the inverse transform
     - 801
     - 255 + ``fft_inv`` 255 + 14
   * - ``phi`` (8PSK, OQPSK one cycle earlier)
     - 815
     - ``carrier`` 14
   * - ``phi`` taken by ``derot_slice`` (E_n + 47)
     - 815
     - 0
   * - first error written to ``u_sym`` (E_n + 53)
     - 821
     - 6
   * - first error read back (E_n + 64)
     - 832
     - fixed by the stream
   * - first error at the forward transform's input, position 64 (E_n + 68)
     - 836
     - 4

Beyond the 765 cycles of the transforms' fills and the block itself, the loop takes
14 + 4 + 14 + 14 + 6 + 4 = 56 cycles of the 66 that the loop's budget allows. The 10 cycles
left are ``derot_slice``'s margin, because its start offset could grow from 47 to 57 before an
error is read before it is written.

Latency
~~~~~~~

The first soft beat of block n enters the FIFO at E_n + 59 for OQPSK and E_n + 58 for 8PSK, that
is D_n + 827 and D_n + 826 at E_n = D_n + 768, as measured in a simulation of the whole lane.
The block's last beat is taken in cycle L_n, and the block is complete from L_n + 1. The bounds
below hold for every pattern of input while the soft FIFO drains, so that each credit is granted
when it is requested, and ``CTRL.enable`` stays 1. Error slot n is then at D_n + 768 (see the
last-beat hold), and D_n is at most L_n + 257. Rule 3 puts L_n at D_n-1 + 256 or later. A last
beat taken by D_n-1 + 510 makes the data slot at D_n-1 + 512. ``hold_last`` keeps the beat out of
the cycles D_n-1 + 511 to E_n-1. A beat taken after E_n-1 finds no block waiting for an error
slot, and a decision cycle follows completion within 256 cycles, either a slot of the grid or,
with the lane idle, that very cycle.

.. list-table:: Last beat to first soft beat in the FIFO (OQPSK, cycles)
   :header-rows: 1

   * - Case
     - D_n - L_n
     - Latency
   * - input saturated (last beat held to D_n-1 + 256)
     - 256
     - 256 + 827 = 1,083
   * - last beat held by ``hold_last`` (taken at E_n-1 + 1 = D_n - 255)
     - 255
     - 255 + 827 = 1,082
   * - block completed at an idle lane
     - 2
     - 2 + 827 = 829
   * - any block
     - at most 257
     - at most 257 + 827 = 1,084

The specification's limit of 1,100 cycles is therefore met with 16 cycles to spare, 17 for 8PSK.
The top-level testbench measures to the soft output port, a few ``clk_fec`` periods later, and
prints 1,089 cycles for the saturated workload.

A short FIFO or ``CTRL.enable`` = 0 delays the slots, and a block's latency grows by the wait.
An error slot moved by a data slot that waited while complete (see the last-beat hold) adds up
to 256 cycles more.

Without the hold, a block n+1 complete from D_n + 512 to D_n + 767 would move error slot n, and
block n's latency would reach 257 + 1,024 + 59 = 1,340 cycles. That arises between segments, and
for blocks paced at most intervals from 536 to 1,000 cycles, where the wait for a data slot grows
from block to block until a data slot moves an error slot. The unit testbench of ``lane_seq``
shows up to 1,339 cycles with the hold ignored.

Verification
~~~~~~~~~~~~

``tests/unit/run_ctla.sh`` builds and runs two unit testbenches in the simulator, and on the
respin's copy a third, ``coef_reset_tb`` (Verification, Resets). It runs each once
more with ``+break=1``, which moves one expectation and must fail.

``intake_tb`` runs ``intake`` with the buffer's wrapper and macro model. It checks both header
forms and their fields, discarding after reset (two ordinary headers with bit 16 set do not
open a block), a segment-start header while framed, a
framing error (one pulse, the block dropped, resynchronisation on the marker only), rule 3 on a
saturated input (the held beat taken exactly at D_n + 256), ``hold_last`` (with the buffer empty,
the 128 beats before the last one taken without a gap, the last one held, and taken in the cycle
after the first cycle with ``hold_last`` low), ``CTRL.enable``, a reset in mid-block, and every
sample of every data slot with zeros outside.

``lane_seq_tb`` plays the intake, the derotator's FIFO writes and the FIFO itself. Its intake
takes no last beat in a cycle after one with ``hold_last`` high, unless a test tells it to
ignore the hold. A per-block model of the rules above, in absolute cycles, is compared in every
cycle with ``rd_start``, ``err_start``, ``hold_last``, the tags, the metadata, the six enables
and ``block_done``. At every slot start it also checks the order given under slot schedule: 256
cycles or more since the last start, a multiple of 256 unless 525 have passed, D_n+1 at least
D_n + 512, E_n at least D_n + 768, and E_n = D_n+1 + 256 when data slot n+1 came first. Explicit
checks cover the following.

- Full rate, D_n+1 - D_n = 512 and E_n - D_n = 768 over ten blocks, and the last block of a
  segment taking its credit at D_n + 511 without a successor.
- Slots waiting while the FIFO does not drain, and 47 free words being too few and 48 enough.
- A read-side reset between D_n + 470 and D_n + 700, after which data slot n+1 starts in the
  cycle after the credit and error slot n 256 cycles later. This is the case in which an error
  slot still moves.
- A credit withheld while the next block's last beat is due at D_n + 600. The beat waits until
  the error slot that the credit lets start, is taken at E_n + 1, and its data slot is E_n + 256.
- A block at an idle lane, whose data slot starts 2 cycles after its last beat.
- A third block's last beat due from D_n + 256 to D_n + 1,400, after a pair of blocks in the
  saturated rhythm and after a lone block. Due by D_n + 510, it starts at D_n + 512. Due from
  D_n + 511 to D_n + 768, it is taken at D_n + 769, starts at D_n + 1,024, and error slot n stays
  at D_n + 768. Due later, it is taken when due. No error slot moves, the data slot follows
  completion within 256 cycles, and every block is within 1,084 cycles. The same sweep with the
  hold ignored shows the case that it removes. After the pair, a block complete from
  D_n + 512 to D_n + 767 starts at D_n + 768 and moves error slot n to D_n + 1,024.
- Blocks paced at every even interval from 130 to 1,500 cycles, after no prefix, a lone block or
  a saturated pair, at a phase that varies with the interval. No error slot moves, every block is
  within 1,084 cycles, and at intervals up to 512 the data slots of the paced blocks follow one
  another by 512 cycles from the third block on.
- ``CTRL.enable`` = 0 with the last block still getting its error slot, unwrap reference flags
  on segment starts and mode changes, and no write into a full FIFO.

The testbench prints, for each sweep, the longest wait from completion to data slot and the
longest time from a last beat to the first soft beat in the FIFO: 1,083 with the hold obeyed,
1,339 after the pair and 1,085 after a lone block with the hold ignored. For the paced blocks it
prints 1,084.
