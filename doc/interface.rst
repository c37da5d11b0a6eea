Snezka-DEMOD lane interface specification
=========================================

``demod_lane`` is one lane of the 24-lane OQPSK/8PSK ground demodulator. It takes blocks of
samples from the distributor on ``clk_lane``, gives three 5-bit log-likelihood ratios (LLRs)
per symbol to the decoders on ``clk_fec``, and is configured through an APB3 slave on
``pclk``. The three clocks are asynchronous to each other. A test port with a clock of its
own, ``scan_clk``, reaches sixteen scan chains.

Every output comes straight from a flip-flop, and every input reaches flip-flops through a
few gates at most, so no port reaches another port through logic alone. The one exception is
``test_mode``, which gates ``scan_out``. The internal sample width ``IQ_W``, a parameter from
9 to 12, changes neither a port nor the register map.

Ports
-----

.. list-table:: Ports, in pin order from the south end of the west edge
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Width
     - Dir.
     - Clock
     - Function
   * - ``clk_lane``
     - 1
     - in
     - clock
     - Lane clock, 80 MHz, the ADC clock divided by eight
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - Reset of the lane and of the soft output, active low
   * - ``s_valid``
     - 1
     - in
     - ``clk_lane``
     - The distributor offers a beat
   * - ``s_ready``
     - 1
     - out
     - ``clk_lane``
     - The lane can take the beat
   * - ``s_data``
     - 32
     - in
     - ``clk_lane``
     - A header or two complex samples
   * - ``m_valid``
     - 1
     - out
     - ``clk_fec``
     - The lane offers a soft beat
   * - ``m_ready``
     - 1
     - in
     - ``clk_fec``
     - The decoders can take the beat
   * - ``m_data``
     - 32
     - out
     - ``clk_fec``
     - The LLRs of two symbols
   * - ``clk_fec``
     - 1
     - in
     - clock
     - Decoder clock, 90 MHz
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB select, access phase, direction
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - APB write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - APB read data
   * - ``pready``, ``pslverr``
     - 1 each
     - out
     - ``pclk``
     - APB transfer done, transfer refused
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - Reset of the APB slave, active low
   * - ``pclk``
     - 1
     - in
     - clock
     - APB clock, 25 MHz
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode (see Modes and scan)
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - Scan chain outputs, 0 while ``test_mode`` is 0
   * - ``scan_clk``
     - 1
     - in
     - clock
     - Scan clock, 20 MHz

The port budgets below are those of the requirements for the three functional interfaces.
``m_ready`` is held to the soft output's figures, which the requirements give for the outputs
only. In ``shift`` every port is timed against ``scan_clk``, each functional interface with its
own figures below.

.. list-table:: Port timing budgets (ns)
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Ports
     - Clock
     - Input valid after the edge, at most
     - Input held after the edge
     - Output valid before the edge
     - Output held after the edge
   * - ``s_valid``, ``s_data``, ``s_ready``
     - ``clk_lane``
     - 5.0
     - 0.8
     - 5.0
     - 0.8
   * - ``m_ready``, ``m_valid``, ``m_data``
     - ``clk_fec``
     - 6.1
     - 0.5
     - 6.1
     - 0.5
   * - APB inputs, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 18.0
     - 2.0
     - 18.0
     - 2.0
   * - test ports and resets, in ``shift``
     - ``scan_clk``
     - 10.0
     - 1.0
     - 10.0
     - 1.0

A budget counts from the mean arrival of the clock at the lane's registers, so the lane's own
clock insertion lies outside it. The spine balances its clocks to that arrival, as the
integration notes describe under Clocks. ``rst_n`` and ``presetn`` have no timing relation to
any clock.

Sample input
------------

A beat is taken at a rising edge of ``clk_lane`` at which ``s_valid`` and ``s_ready`` are both
high. The lane reads ``s_data`` only then, so a beat that has not been taken may be withdrawn
or changed. ``s_ready`` comes from a flip-flop and does not depend on ``s_valid``.

A block is one header beat followed by 128 sample beats, which carry 256 complex samples. The
first 64 samples of a block repeat the last 64 of the block before it in the segment, and the
lane keeps the 192 samples after them.

.. list-table:: Sample beat
   :header-rows: 1

   * - [31:24]
     - [23:16]
     - [15:8]
     - [7:0]
   * - Q of sample 2j+1
     - I of sample 2j+1
     - Q of sample 2j
     - I of sample 2j

.. list-table:: Header beats
   :header-rows: 1

   * - Form
     - [31:24]
     - [23:17]
     - [16]
     - [15:0]
   * - ordinary
     - 0x00
     - 0
     - 1 at a segment start
     - tau
   * - segment start
     - 0x80
     - 0
     - 1
     - tau

Each sample part is 8-bit two's complement and limited by the distributor to -127 to 127.
The value -128 (0x80) therefore never occurs in a sample beat, and no sample beat can take
the form of a segment-start header.

Timing offset
~~~~~~~~~~~~~

The header's tau is the block's timing offset, signed, in 1/1024 sample. The lane removes it by a linear
phase ramp across the bins, which delays the whole equaliser response by tau samples,
circularly within the block. The specified range is

   ``abs(tau) <= 16`` samples, header values -16384 to 16384.

The range rests on the matched-filter seed's delay of 32 samples. The seed's 21 taps then
stand at taps 22 to 42, and with 6 taps of channel dispersion on each side the response stays
inside the 65 taps that the 64-sample overlap allows. Beyond the range the outer taps wrap
round the block and the loss grows with ``abs(tau)``. A seed without the delay allows no
negative tau. The specification derives the range under Algorithm and numeric constants,
Timing-offset range.

Framing
~~~~~~~

Framing is by count. After a header the lane takes 128 sample beats, and the beat after them
stands at a header position. Both header forms are accepted there, and bit 16 of either marks
a segment start. A beat of any other form at a header position is a framing error. It is
counted in STATUS, the block that it heads is dropped, and the lane discards beats until a
segment-start header.

The lane starts in the same discarding state after ``rst_n``. While it discards, only the
segment-start form opens a block. An ordinary header is discarded there, because it reads the
same as a sample beat whose second sample has Q = 0 and I = 0 or 1.

Blocks that were complete before a framing error are processed as usual. A dropped block
takes no slot, causes no coefficient update and gives no soft beat. The block that
resynchronises is a segment start, so it has no unwrap reference for the carrier phase.

Flow control
~~~~~~~~~~~~

``s_ready`` is low in these cases:

* from the ``clk_lane`` edge at which the lane domain enters reset (Resets of the lane) until
  CTRL.enable is written to 1 after ``rst_n`` rises
* from the ``clk_lane`` cycle after CTRL.enable falls to 0 until the cycle after it rises again
* on a block's last beat while the block before it has not finished its data slot
* on a block's last beat from D + 511 until the block before it has started its error slot

D is the start of the previous block's data slot. The last two rules keep every block's latency
within the requirement. With a saturated input the third rule holds the last beat until D + 256,
and the block then waits one slot for its own data slot at D + 512. The fourth rule holds a beat
that arrives later, until D + 769 when the soft output drains, so that its block cannot take the
slot of the previous block's error slot. A saturated input never meets it.

A block that is arriving when CTRL.enable falls keeps its place and continues when the lane
is enabled again. The register changes at a known ``clk_lane`` edge of the write (Registers,
Timing in clk_lane), and a beat can still be taken at the edge after it.

Soft output
-----------

A beat leaves at a rising edge of ``clk_fec`` at which ``m_valid`` and ``m_ready`` are both
high. ``m_valid`` and ``m_data`` come from flip-flops, and once ``m_valid`` is high both hold
until the beat is taken. Only ``rst_n`` can withdraw a beat, by clearing ``m_valid`` at once.
``m_valid`` does not depend on ``m_ready``, and ``m_data`` has no meaning while ``m_valid`` is
low. The lane gives up to one beat per ``clk_fec`` cycle.

The decoders may hold ``m_ready`` low for any time. The lane then keeps its blocks, lowers
``s_ready`` at a block boundary and loses no soft beat.

The soft output holds 64 words in its FIFO and one more in the output register that drives
``m_data``. Before its error slot, each block takes a credit of 48 free FIFO words, so that its
derotation never meets a full FIFO. The word on offer at ``m_data`` is no longer in the FIFO and
does not count against the credit. With ``m_ready`` held low, a block whose credit is due
therefore waits while 17 or more earlier soft beats are held besides the one on offer (47 free
words or fewer), and goes on once no more than 16 are (48 free words). The free count reaches
the lane within 8 ``clk_lane`` cycles of the ``clk_fec`` edge that takes the beat, and the
block's error slot then starts at the next 256-cycle slot boundary, so its 48th soft beat enters
the FIFO within 520 cycles. Block n asks for its credit in cycle D_n + 511. Until it has the
credit, data slot n+1 and error slot n wait, and so, at the next block boundary, does the input.

.. list-table:: Soft beat k of a block, k = 0 to 47
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Releases 1.0 to 1.6
     - Releases 1.7 and 1.8
   * - [4:0]
     - b0 of symbol 2k
     - b0 of symbol 2k+1
   * - [9:5]
     - b1 of symbol 2k
     - b1 of symbol 2k+1
   * - [14:10]
     - b2 of symbol 2k
     - b2 of symbol 2k+1
   * - [19:15]
     - b0 of symbol 2k+1
     - b0 of symbol 2k
   * - [24:20]
     - b1 of symbol 2k+1
     - b1 of symbol 2k
   * - [29:25]
     - b2 of symbol 2k+1
     - b2 of symbol 2k
   * - [30]
     - 1 if the block is 8PSK, 0 if it is OQPSK
     - as releases 1.0 to 1.6
   * - [31]
     - 1 on beat 0 of a block
     - as releases 1.0 to 1.6

Release 1.7 (ECO 3 on the 85 MHz grade) gives the earlier symbol of each beat in the upper
field, as the decoders behind the spine read it. Its two fields trade places between the soft
output register and the pins, so the FIFO, the register and the beat's timing are those of
release 1.6. Release 1.8, the respin, carries release 1.7's order. Releases 1.0 to 1.6 keep the
older order.

A block gives 48 beats that carry its 96 symbols in time order. Every LLR is signed, from -15
to 15, positive when the bit is more likely 0, and scaled by the block's LLR_SCALE. OQPSK
takes b0 from I and b1 from Q, and its b2 is always 0. For 8PSK, b2 b1 b0 is the Gray label of
the constellation point. The specification gives the constellations under Algorithm and
numeric constants, Signal formats.

Blocks leave in the order in which they came. A block dropped by a framing error leaves no
gap in the beat stream, and STATUS counts the error. A block without an unwrap reference, at
a segment start or after a change of mode, leaves the carrier phase ambiguous by a multiple of
45 degrees for 8PSK and by 180 degrees for OQPSK, and the decoders resolve it. The ambiguity
holds until the next such block. An OQPSK stretch with the wrong half turn has b0 and b1
inverted in every symbol.

Throughput and latency
----------------------

The lane runs each block through two 256-cycle slots, a data slot and an error slot. A slot
starts a multiple of 256 cycles after the slot before, and a data slot may also start in any
cycle once 525 cycles have passed since the last slot. The data slot of block n starts in cycle
D_n, and its error slot follows at D_n + 768 while the soft output drains. CTRL.enable does not
hold an error slot back.

D_n can be seen at the ports. With the lane idle, a block's data slot starts two cycles after
the cycle in which its last beat is taken (``s_valid`` and ``s_ready`` high), that is at the
``clk_lane`` edge after the one that takes the beat. With the input saturated, the last
beat of block n + 1 is taken in cycle D_n + 256. The times of a block's events are these, while
the soft output drains. They follow from the units' latencies and were measured in a simulation
of the whole lane.

.. list-table:: Events of block n, in ``clk_lane`` cycles from D_n
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - OQPSK
     - 8PSK
   * - the data slot reads the coefficient of the bin at position p (bin k = bitrev8(p))
     - 273 + p
     - 273 + p
   * - error slot starts (E_n)
     - 768
     - 768
   * - the update reads the coefficient at position p (c0 + p, with c0 = E_n + 273)
     - 1,041 + p
     - 1,041 + p
   * - the update writes back the coefficient at position p (adaptation on)
     - 1,048 + p
     - 1,048 + p
   * - first soft beat enters the FIFO
     - 827
     - 826
   * - 48th soft beat enters the FIFO
     - 1,015
     - 1,014
   * - BLOCKS counts the block (new value from this cycle)
     - 1,017
     - 1,016

.. list-table:: Throughput and latency, in ``clk_lane`` cycles
   :header-rows: 1
   :widths: 30 18 52

   * - Figure
     - Value
     - Condition
   * - Block interval
     - 512
     - The distributor offers a block at least every 512 cycles, the decoders take the soft
       beats about as fast as they are written, so that 48 words of the FIFO are free when each
       block asks for its credit, and CTRL.enable stays 1.
   * - Last sample to first soft decision
     - 1,083
     - The input is saturated, and the block's last beat was held until D + 256.
   * - Last sample to first soft decision
     - 829
     - The block's last beat arrives at an idle lane.
   * - Last sample to first soft decision
     - at most 1,084
     - Any block, at any pace or pattern of input, while the decoders take the soft beats about
       as fast as they are written and CTRL.enable stays 1.

A block waits longer when its data slot waits for FIFO room or for CTRL.enable, or its error
slot for FIFO room. Its latency then grows by the wait, and by up to 256 cycles more when the
next block's data slot goes first.

The latency counts to the cycle in which the soft beat enters the FIFO, as the requirement
does. At the port the beat appears 4 to 5 ``clk_fec`` periods later when the FIFO was empty.

The coefficients that a block uses depend on the schedule. Block n's data slot uses the
coefficients as updated by every block whose error slot started before that data slot. At
full rate that is every block up to n - 2. While the soft output drains and CTRL.enable stays
1, a block whose data slot starts later than D_n-1 + 512, such as a block that follows an idle
lane or whose last beat was held by the fourth flow-control rule, sees every block up to n - 1.

.. include:: spec/registers.rst

Block parameters and register changes
-------------------------------------

Each block takes its parameters once, at the start of its data slot. Its tau and segment flag
come from its header, and the mode, mu, the adaptation flag and the LLR scale from CTRL and
LLR_SCALE as they stand in cycle D_n - 1, the cycle before the data slot's first. The block
keeps them until its last soft beat and the end of its coefficient update, whatever is written
meanwhile. A write that takes effect at the edge that starts cycle D_n - 1 or earlier is seen
by block n. One that takes effect at the edge that starts cycle D_n is not, and applies from
the next block. Registers, Timing in clk_lane gives the edge at which a write takes effect.

A change of CTRL.mode drops the unwrap reference. The first block that starts in the new mode
is estimated without reference, as at a segment start. The mode is compared with that of the
block started before it, and OQPSK counts as the previous mode after ``rst_n``. A mode written
and written back between two data slots is therefore no change, and the reference is kept. A
block that started with adaptation on updates the coefficients in its error slot even if
CTRL.adapt is cleared before that slot, and one that started with it off writes none. mu is
kept the same way.

CTRL.enable = 0 stops new data slots and nothing else:

* a block that is arriving keeps its place, since ``s_ready`` falls
* complete blocks wait in the intake buffer and start when the lane is enabled again
* blocks whose data slot has started get their error slot as usual, give all their 48 soft
  beats, update the coefficients if they started with adaptation on, and are counted in BLOCKS

A complete block whose data slot waited for CTRL.enable starts in the cycle after the one in
which CTRL.enable is 1 again, if no slot has started in the 525 cycles before, and otherwise at
the next slot boundary.

The reset values of CTRL.mu and LLR_SCALE depend on ``IQ_W``. They are the step size and scale
that the specification's constants table gives for the width (Algorithm and numeric
constants, Constants).

Coefficient accesses against the lane
-------------------------------------

The lane reads each bin's coefficient once in every data slot and every error slot, on the
second port of ``u_coef``. In an error slot with adaptation on it writes the updated
coefficient back seven cycles after the read, on the first port. An APB coefficient access
uses the first port too, between these accesses, which never wait for it. It never lands
between a bin's read and its write-back, so a completed write is never overwritten by an update
computed from the older value.

The access is first presented to ``u_coef`` at edge L7 or L8 of its transfer (Registers, Timing
in clk_lane), and is presented later only as the table gives. A write
presented in a cycle is seen by every read of the bin from the next cycle on, and a read
returns the word as left by the writes presented before it. With c0 the cycle of an error
slot's first coefficient read (E_n + 273) and p the position of the accessed bin k
(p = bitrev8(k)), the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - The access would be presented
     - It is presented
     - Outcome
   * - in a cycle that meets no access to bin k and no write-back
     - at once
     - A write is used by every later read of the bin. A data slot that reads the bin in a
       later cycle uses the written value.
   * - in the cycle in which a data slot reads bin k, or the cycle after
     - two or one cycles later
     - The data slot uses the old value, and every later slot the written one.
   * - from c0 + 7 to c0 + 262, while an error slot with adaptation on writes back
     - in c0 + 263, after the slot's last write-back, or up to two cycles later if the next
       slot reads bin k at position 6 or 7
     - A write replaces the bin's updated value. A read returns the updated value. A next
       slot reads positions 0 to 5 before the access, and positions 6 and 7 too when it
       waited for them.
   * - from c0 + p to c0 + p + 6 of an error slot with adaptation on, p below 7
     - in c0 + 263
     - As above.
   * - from c0 + p to c0 + p + 6 of an error slot with adaptation off
     - at c0 + p + 7 at the latest
     - A write stays. A read returns the unchanged value.
   * - before c0 + p and before c0 + 7 of an error slot with adaptation on
     - at once
     - The update starts from the written value. A read returns the value before the update.

An access is therefore presented at most 264 cycles (3.3 us) after it reaches the lane half,
and its transfer is longer than an unhindered one by the wait. PREADY of an access held by
write-backs comes after cycle c0 + 263. The specification gives the rules cycle by cycle under
Per-bin stage and coefficient update, Coefficient access from APB. Blocks processed while the
coefficients are being written can use a mix of old and new values, so the matched-filter seed
is written while the lane is disabled.

Resets of the lane
------------------

The lane has two reset pins, both asynchronous and active low. ``rst_n`` resets the lane
domain on ``clk_lane`` and the soft output's side on ``clk_fec``. ``presetn`` resets the APB
slave on ``pclk``. The soft output's side and the APB slave enter reset at once. The lane
domain enters reset at the first rising edge of ``clk_lane`` after ``rst_n`` falls (the second
when the fall meets that edge within the flip-flop's resolving time), so that the coefficient
memory never sees its inputs move between edges. Releases 1.0 to 1.7 enter it at once. Each
domain leaves reset on the second rising edge of its own clock after the pin rises. The APB
crossing under each reset and the minimum length of each pin are given under Registers,
Resets. The minimum lengths hold for each pin alone and for both together, in either order.
All three clocks must run while either pin is low.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Part
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Registers
     - CTRL, LLR_SCALE, STATUS and BLOCKS take their reset values. The coefficients keep
       theirs.
     - Every register keeps its value.
   * - Sample input
     - ``s_ready`` falls as the lane domain enters reset and stays low until CTRL.enable is
       written to 1. The beats of the block that is arriving and of every block not yet
       delivered are lost, and the lane discards beats up to the next segment-start header.
     - No effect.
   * - Blocks in flight
     - Abandoned. They give no further soft beat. An update cut short leaves some bins
       updated and the rest as they were, each with a whole word. A write-back or coefficient
       write presented in the cycle in which ``rst_n`` falls lands (Registers, Resets).
     - No effect.
   * - Soft output
     - ``m_valid`` falls at once, which withdraws the beat on offer, and the FIFO is
       emptied. A block cut short shows as fewer than 48 beats before the next beat with
       bit 31 set.
     - No effect.
   * - APB transfers
     - As under Registers, Resets.
     - As under Registers, Resets.

With both pins low, every part behaves as under ``rst_n`` alone. The APB slave also starts
from its own reset state, and transfers end with PSLVERR until it sees the lane domain up
again.

A beat that the distributor sees taken at an edge from the one at which ``rst_n`` falls to
the one at which the lane domain enters reset is lost, with the rest of its block. The first
access after a reset ends behaves as follows. After
``rst_n`` no beat is taken before CTRL.enable is written, no soft beat is offered before a new
block has passed through the lane, and an APB transfer ends with PSLVERR until the APB slave
sees the lane domain up. After ``presetn`` an APB transfer that starts in the first cycle is
held until the slave is ready, and then completes normally.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - The lane runs on ``clk_lane``, ``clk_fec`` and ``pclk``. In ``func`` all three
       functional clocks run. ``scan_out`` is 0, ``scan_in`` is ignored and ``scan_clk`` is
       unused.
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` clocks every flip-flop, and each chain moves one bit from ``scan_in[i]``
       towards ``scan_out[i]`` per rising edge.

In ``shift`` the root clock multiplexers give ``scan_clk`` to all three clock trees, every
engine clock gate is open, and the SRAM chip selects are held off, so shifting never writes a
macro. The reset synchronisers are bypassed, and ``rst_n`` and ``presetn`` then clear the
flip-flops directly, so both are held high while the chains shift. The functional clocks may
run or stop.

``test_mode`` changes only while every clock is stopped, because the root multiplexers have
no glitch protection. A capture cycle (``test_mode`` = 1, ``scan_en`` = 0) clocks the
functional logic from ``scan_clk``. It is not one of the two timed modes, and it can write the
SRAMs. After a scan test both resets are applied and the coefficients are seeded again.

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold every flip-flop of the
lane. A chain that passes from one clock tree to another does so through a lockup latch. The
chains' lengths come from the stitched netlist and are given with the hand-off, in the
integration notes.
