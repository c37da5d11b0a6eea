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
marks a segment start. A beat of any other form at a header position is a framing error:
``framing_err`` pulses for one cycle (``lane_regs`` counts it), the block is dropped, and the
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
on a block's last beat while the block before it in the buffer has not finished its data slot.
The last rule is the architecture's rule 3. With the input saturated, a block's last beat is
taken in cycle D_n + 256 at the earliest, where D_n is the data slot start of the block before.
That is the cycle in which the slot of that block becomes free. The block then waits one slot
for its own data slot at D_n + 512.

Rule 3 also keeps the slot being written free without a check of its own. That slot last held
the block four back, whose data slot ended before that of the block two back, for which the
block just before waited. At most three slots are therefore in use at once: one being read,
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

Time is divided into 256-cycle slots on a grid that runs freely from the end of reset. Its
first cycle is grid cycle 0. Data slots start on even slots and error slots on odd slots.
Every decision is made in the last cycle of a slot and registered, so ``rd_start``,
``err_start`` and the slot's tags come from flops in the slot's first cycle.

Counted from block n's data slot D_n, the schedule is built as follows.

.. list-table:: Slot rules
   :header-rows: 1

   * - Rule
     - As built
   * - 1 (data slot n+1)
     - The first even slot at or after D_n + 512 in whose decision cycle block n+1 is complete,
       block n's credit is granted and ``CTRL.enable`` is 1.
   * - 2 (error slot n)
     - The first odd slot at or after D_n + 768 in whose decision cycle block n's credit is
       granted.
   * - 3 (intake)
     - ``s_ready`` is low on block n+1's last beat until cycle D_n + 256 (see flow control).
   * - 4 (no stall)
     - No engine stalls within a slot. Backpressure reaches ``s_ready`` at block boundaries
       only: a short FIFO delays the credit, then the slots, then the intake fills.

At full rate this gives D_n+1 = D_n + 512 and E_n = D_n + 768. Error slot n always comes before
data slot n+2, because that slot waits for block n+1's credit, requested from D_n+1 + 512. At
most two blocks therefore wait for an error slot. A block that waits behind a later block's
data slot already holds its credit, and its error slot is the next odd slot.

``CTRL.enable`` = 0 stops new data slots only. Error slots of blocks already started still
take place, so that every started block delivers its 48 soft beats.

Credits
~~~~~~~

Every block needs room for its 48 soft beats before its error slot, so that derotation never
meets a full FIFO. Block n's request is raised in the decision cycle of D_n + 512, whether or
not block n+1 exists. The last block of a segment thus gets its error slot at D_n + 768 like
any other. ``soft_fifo`` reports ``fifo_free``, its free words as seen on the write side. The
number of words that have been granted but not yet written is kept in ``outstanding``, which
increases by 48 at a grant and decreases by one at each ``fifo_wr``. A credit is granted when
``fifo_free - outstanding`` was 48 or more in the cycle before. The comparison is registered to
keep it off the decision path. This is safe because the difference only grows between grants:
a read raises ``fifo_free``, and a write lowers both terms. A grant can be used in its own cycle.

The first version of this rule, in the architecture, took block n's credit together with data
slot n+1. The last block of a segment then had no credit, and its derotation could meet a full
FIFO. The credit is now requested on its own.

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
``fin_idx`` follows the grid in every cycle, idle slots included. The sample value is the OR of
the intake's and the derotator's streams, which are zero outside their slots.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each engine's enable is registered in ``lane_seq``. The gate's latch therefore sees a settled
value for a whole low phase. The enable rises in the first cycle of a slot that feeds the
engine and stays on until the block's last element and one idle element have left the engine's
pipeline. The output flops thus hold zero or idle tags when the clock stops. A down-counter per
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
replaces them while ``test_mode`` is 1. Eight clock gates hang on the lane root. There is one
each for ``perbin``, ``coef_update``, ``carrier`` and ``derot_slice``, and one per macro row
for each transform (``gclk_ffw_b``, ``gclk_ffw_c``, ``gclk_ffi_b``, ``gclk_ffi_c``). The test
enable of every gate is ``test_mode | scan_en``. Each macro's clock pins are on the gate of the
engine that owns the port. ``u_coef`` port 1 and ``u_spec`` port 0 are on ``gclk_perbin``, and
``u_coef`` port 0 and ``u_spec`` port 1 on ``gclk_update``. ``u_sym`` is on ``gclk_derot`` on
both ports, and ``u_intake_buf`` is on the lane root.

Resets
~~~~~~

``rst_n`` resets the lane and FEC domains. It is applied asynchronously, so every flop of both
domains clears as soon as it falls, whether its clock runs or is gated. Each domain is released
on the second edge of its own root clock after ``rst_n`` rises. In ``shift`` the synchronisers
are bypassed. After a lane reset:

- ``s_ready`` is low during reset and stays low until ``CTRL.enable`` is written, because the
  register file is reset too. A beat offered in the first cycle after reset is not taken.
- The intake buffer is empty, framing is lost and the intake discards beats until a
  segment-start header.
- The slot grid restarts at cycle 0 in the first cycle after release. Blocks in flight are
  abandoned and deliver no soft beats. Credits and metadata are cleared. The engine clocks run
  during reset and stop in the first cycle after it.
- The soft FIFO is emptied. The coefficient memory keeps its contents.

The minimum low time of ``rst_n`` is 200 ns, set by the APB handshake and derived with the
register interface. The lane and FEC domains alone would need no more than a cell's reset pulse
width, since they clear asynchronously.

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
14 + 4 + 14 + 14 + 6 + 4 = 56 cycles of the 66 that the architecture allows. The 10 cycles
left are ``derot_slice``'s margin: its start offset could grow from 47 to 57 before an error
is read before it is written.

Latency
~~~~~~~

The first soft beat of block n enters the FIFO at D_n + 827 for OQPSK and at D_n + 826 for
8PSK, as measured in a simulation of the whole lane. With the input saturated, rule 3 takes a
block's last beat 256 cycles before its data slot, so the first soft decision follows the last
sample by at most 256 + 827 = 1,083 cycles, within the 1,100 of the requirements.

The bound holds only while a complete block waits at most one slot. The grid runs freely, so
a block whose last beat is taken in the decision cycle of an even slot waits 513 cycles for the
next one, whether the lane is busy or idle. Its latency is then 513 + 827 = 1,340 cycles. This
can happen to the first block of every segment, and to every block when blocks arrive paced
rather than saturated. The requirement is met only for blocks whose last beat is taken at least
240 cycles after an even slot's decision cycle (a wait of at most 273 cycles). The schedule as
built does not meet the latency requirement for the others.

Verification
~~~~~~~~~~~~

``tests/unit/run_ctla.sh`` builds and runs two unit testbenches in the simulator. It runs each
once more with ``+break=1``, which moves one expectation by a cycle and must fail.

``intake_tb`` runs ``intake`` with the buffer's wrapper and macro model. It checks both header
forms and their fields, discarding after reset (an ordinary header and a beat in the
architecture's old marker form do not open a block), a segment-start header while framed, a
framing error (one pulse, the block dropped, resynchronisation on the marker only), rule 3 on a
saturated input (the held beat taken exactly at D_n + 256), ``CTRL.enable``, a reset in
mid-block, and every sample of every data slot with zeros outside.

``lane_seq_tb`` plays the intake, the derotator's FIFO writes and the FIFO itself. A per-block
model of the rules above is compared in every cycle with ``rd_start``, ``err_start``, the tags,
the metadata, the six enables and ``block_done``. Explicit checks cover full rate
(D_n+1 - D_n = 512 and E_n - D_n = 768 over ten blocks), the last block of a segment taking its
credit at D_n + 511 without a successor, slots waiting while the FIFO does not drain, 47 free
words being too few and 48 enough, a read-side reset between D_n + 470 and D_n + 700 that
delays data slot n+1 to D_n + 1024, ``CTRL.enable`` = 0 with the last block still getting its
error slot, unwrap reference flags on segment starts and mode changes, and no write into a full
FIFO.
