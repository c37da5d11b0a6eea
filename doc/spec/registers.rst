Registers
---------

The lane is configured over an APB3 slave on ``pclk``. Every access crosses into
``clk_lane`` one word at a time, and PREADY rises only when the lane half has carried it
out. The pclk half is ``apb_if`` and the lane half, which holds the register file, is
``lane_regs``. The crossing itself is described under Clock-domain crossings.

Addresses are byte addresses on ``paddr[11:0]``. Every register is 32 bits wide, and
``paddr[1:0]`` is ignored, so 0x005 reads CTRL, 0x013 reads BLOCKS and 0x40D reads COEF[3]. APB3 has no byte strobes, and every write
writes the whole register. Bits that the map does not name read 0, and writes to them are
ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x534E_0100 or 0x534E_0101
     - Fixed identity of the lane. [31:16] 0x534E ("SN"), [15:8] major version 1, [7:0]
       minor version, which tells the soft beat order (table below).
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0028
     - Lane control, fields below. The reset value holds mu = 2 IQ_W - 13 (5 at the shipped
       IQ_W of 9) and every other field 0.
   * - 0x008
     - LLR_SCALE
     - RW
     - 0x0000_0008
     - [7:0] scale of the soft decisions, unsigned, 16 = 1.0. The reset value is
       8 >> (IQ_W - 9), 8 at the shipped IQ_W of 9.
   * - 0x00C
     - STATUS
     - RO, WC
     - 0x0000_0000
     - [15:0] framing error count. It counts up once for each framing error reported by
       the intake and stops at 0xFFFF. A write of any value clears it.
   * - 0x010
     - BLOCKS
     - RO
     - 0x0000_0000
     - [31:0] blocks done. It counts up once for each block whose 48th soft beat has
       entered the FIFO, and wraps from 0xFFFF_FFFF to 0.
   * - 0x400 + 4k
     - COEF[k]
     - RW
     - none
     - Equaliser coefficient of bin k, k = 0 to 255. [15:0] real part, [31:16] imaginary
       part, both signed Q11 (2048 = 1.0). The coefficients are held in ``u_coef`` and are
       not changed by any reset. They must be seeded with the matched filter before the
       lane is enabled.

A write to ID or BLOCKS is refused, as described below. STATUS is cleared by a write
(WC), and its write data is ignored.

.. list-table:: ID by release
   :header-rows: 1
   :widths: 20 20 60

   * - Releases
     - ID
     - Soft beat (interface specification, Soft output)
   * - 1.0 to 1.6
     - 0x534E_0100
     - symbol 2k in bits [14:0], symbol 2k+1 in bits [29:15]
   * - 1.7 (ECO 3)
     - 0x534E_0100
     - symbol 2k+1 in bits [14:0], symbol 2k in bits [29:15]
   * - 1.8 (respin)
     - 0x534E_0101
     - symbol 2k+1 in bits [14:0], symbol 2k in bits [29:15]

Release 1.7 was made in the metal layers alone and keeps the earlier ID, so 0x534E_0100 does not
tell its beat order from that of releases 1.0 to 1.6. Minor version 1 identifies release 1.8, and
a release 1.7 part must be known by other means (integration notes, ECO 3).

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``ctrl_enable``
     - 1 lets ``lane_seq`` start blocks.
   * - [1]
     - ``ctrl_mode``
     - 0 OQPSK, 1 8PSK. A block keeps the mode in force at its data-slot start.
   * - [2]
     - ``ctrl_adapt``
     - 1 lets the coefficient update write back its result.
   * - [7:3]
     - ``ctrl_mu``
     - Step size of the update as a right shift, 0 to 31.
   * - [31:8]
     -
     - Read 0.

The five fields leave ``lane_regs`` straight from their registers, with LLR_SCALE beside
them, and all fields of one register change in the same ``clk_lane`` cycle. ``lane_seq``
takes them at each block's data-slot start, so every block whose data slot starts after the
write's PREADY sees it (the exact edge is under the interface specification's Block
parameters and register changes).

Refused accesses
~~~~~~~~~~~~~~~~

An access ends with PSLVERR = 1 and has no effect in the following cases:

* its address lies outside the map, that is 0x014 to 0x3FF or 0x800 to 0xFFF (a write there
  changes no register and no coefficient)
* it is a write to ID or BLOCKS
* the lane half is in reset as seen in ``pclk`` (see Resets).

PRDATA is 0 in a refused access.

APB transfer
~~~~~~~~~~~~

A transfer starts in the first cycle with PSEL high while the slave is idle. Normally this is
the setup phase, but the slave also accepts a transfer whose setup phase it did not see
because ``presetn`` was still being synchronised. The slave holds address, direction and
write data from that cycle, and the master must keep them steady until PREADY, as APB
requires. PREADY is high for exactly one cycle in the access phase. PSLVERR is valid only
in that cycle, and PRDATA in that cycle of a successful read. Otherwise all three are 0.
PREADY, PSLVERR and PRDATA come straight from flip-flops, and the inputs reach
flip-flops through a few gates. This keeps the port within the specification's APB budget
of 18 ns each way.

The slave is idle again in the cycle after PREADY. A master may therefore hold PSEL high and
start the next setup phase in that cycle, and that transfer takes the lengths below like any
other.

The table gives the transfer lengths in ``pclk`` cycles, from the start of the setup phase to
the end of the cycle with PREADY.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Transfer
     - Cycles
     - Where the time goes
   * - Register, read or write
     - 8
     - 4-stage synchroniser each way, two ``clk_lane`` cycles in ``lane_regs``
   * - Coefficient, ``coef_update`` answering within 6 ``clk_lane`` cycles
     - 9 to 11
     - as above, plus the wait for ``coef_ack``
   * - Refused while the lane half is in reset
     - 2
     - PSLVERR in the first access cycle
   * - Refused address, or a write to ID or BLOCKS
     - 8
     - the round trip, since ``lane_regs`` decodes the address
   * - Register transfer waiting when ``presetn`` rises
     - PREADY at edge 11
     - With edges counted as below, ``rst_apb_n`` rises at edge 1, the slave samples the lane
       half's state at edges 2 and 3 and takes the transfer at edge 4. It is later when a
       coefficient access was still waiting in the lane half (see Resets)
   * - Any transfer seen at one of the first two edges after ``rst_n`` rises
     - 2
     - refused with PSLVERR, since the lane half is not yet seen up

After ``presetn`` the edges are counted from edge 0, the first rising edge of ``pclk`` at which
``presetn`` is high, or the edge after it where ``presetn`` rises so close to that edge that
the synchroniser's first stage misses it. A register transfer whose setup phase the slave sees
at or before edge 4 is taken at edge 4, and PREADY is high in the cycle that ends at edge 11,
whenever the master started it, unless the lane half is still carrying out a coefficient access
that ``presetn`` cut off. Later transfers take the lengths above. After ``rst_n`` alone,
``rst_lane_n`` rises at the second ``clk_lane`` edge and the pclk half sees it at the second
``pclk`` edge after that, so a transfer seen at one of the first two ``pclk`` edges after
``rst_n`` rises is always refused, and one seen from the fourth edge on is carried out.

The register time does not depend on the phase between the clocks. The lane half needs at
most 75 ns from the request's flip to its acknowledge, which is less than two ``pclk``
periods. Seeding all 256 coefficients therefore takes about 256 x 10 x 40 ns = 102 us.

Timing in clk_lane
~~~~~~~~~~~~~~~~~~

An access reaches the lane half at a fixed ``clk_lane`` edge after its setup phase, so the
outcome of an access against lane activity can be placed to the cycle. Let P1 be the ``pclk``
edge at which the slave takes the transfer (the end of its setup phase), and L1 the first
``clk_lane`` edge after P1 at which the request has settled in the first synchroniser stage.
L1 is the first ``clk_lane`` edge after P1 whenever the two edges are apart by more than the
flip-flop's resolving time, and always so in a simulation without delays. Otherwise it is the
edge after, and every edge below moves with it. Ln is the (n - 1)th edge after L1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - In ``clk_lane``
   * - Any access
     - The lane half takes the word at L5.
   * - Register write
     - The register holds the new value from edge L6 on.
   * - Register read
     - Returns the value that the register holds in the cycle that ends at L6. A change at L6
       or later is not seen.
   * - Write of STATUS
     - Clears the count at L6. An error counted at L6 leaves the count at 1 (see Collisions).
   * - Coefficient access
     - Passed to ``coef_update`` from L6. First presented to ``u_coef`` in the cycle that starts
       at L7 when L6 starts one of the cycles E to E + 542 of an error slot that starts in
       cycle E, and otherwise at L8, and later only as the interface specification's
       coefficient section gives.
   * - Acknowledge
     - The lane half completes a register access at L6, and a coefficient access at the edge
       after ``coef_ack``. PREADY is high in the cycle that starts at the fifth ``pclk`` edge
       after that, which gives the lengths above.

A framing error is counted at the ``clk_lane`` edge after the one that takes the faulty header
beat, once for each faulty header (beats discarded after it are not counted). A block is
counted in BLOCKS as the interface specification's event table gives.

Coefficient accesses
~~~~~~~~~~~~~~~~~~~~

``lane_regs`` passes a coefficient access to ``coef_update`` on a request level. ``coef_req``
rises together with ``coef_we``, ``coef_addr[7:0]`` (k) and ``coef_wdata``. All four hold
until the cycle after ``coef_ack``. ``coef_ack`` is a one-cycle pulse, and ``coef_rdata`` is
taken in that cycle. ``coef_update`` must not take a new request in its acknowledge cycle,
because ``coef_req`` is still high then. Outside a request the three other signals show the
last access and must be ignored. ``coef_update`` alone decides when an access is carried out
against the update, and the interface specification's section on coefficient accesses gives the order.

Collisions
~~~~~~~~~~

APB allows one transfer at a time, and the crossing holds one word, so two APB accesses
never meet, back to back included. A read that follows a write in the next transfer returns
the written value. The table gives the outcomes where an access meets lane activity or an event
on one register.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests in one ``clk_lane`` cycle
     - Outcome
   * - STATUS write and a framing error (count changes at L6)
     - The count becomes 1, so the error is not lost.
   * - STATUS read and a framing error (count changes at L6)
     - The read returns the count before the error. An error counted at L5 is in the read.
   * - BLOCKS read and a completed block (count changes at L6)
     - The read returns the count before the block. A block counted at L5 is in the read.
   * - Framing error with the count at 0xFFFF
     - The count stays 0xFFFF.
   * - BLOCKS write and a completed block
     - The write is refused, and the block is counted.
   * - CTRL or LLR_SCALE write taking effect in the first cycle of a data slot
     - That block keeps the old value, and the next block takes the new one. A write that takes
       effect one cycle earlier is seen. A block never sees half of one write.
   * - Coefficient access and the update of the same bin
     - As the interface specification's coefficient section gives it. A write lands after
       that bin's update.

Resets
~~~~~~

``rst_n`` resets the lane half through its synchroniser into ``clk_lane``, and ``presetn``
resets the pclk half through its synchroniser into ``pclk``. The pclk half enters reset at
once. The lane half enters reset at the first ``clk_lane`` edge after ``rst_n`` falls (the
second when the fall meets that edge within the flip-flop's resolving time), so that its
registers and the inputs of ``u_coef`` change only just after clock edges. In releases 1.0 to
1.7 it enters reset at once (integration notes, Known limitations). Each half clears itself
synchronously when it sees the other half's reset, as set out under Clock-domain crossings.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - CTRL, LLR_SCALE, STATUS and BLOCKS return to their reset values, and the coefficients
       keep theirs. A transfer in flight ends normally if its PREADY comes before the third
       ``pclk`` edge after the lane half enters reset. A read then carries the value from
       before the reset, and the reset undoes a write's effect on the registers. Otherwise it
       ends with PSLVERR in the cycle that starts at that edge (a fourth edge when the entry
       meets the first edge within the flip-flop's resolving time), even when the lane half has
       already carried it out. A coefficient write can therefore land although its transfer
       ends with PSLVERR. Until the pclk half sees the lane half up again, within 160 ns (4
       ``pclk`` cycles) of ``rst_n`` rising, every transfer ends with PSLVERR and has no
       effect. Once the pclk half has seen the lane half in reset, this happens in the
       transfer's first access cycle. No transfer is replayed.
   * - ``presetn`` alone
     - The pclk half drops any transfer in flight, and the master is reset with it. If the
       lane half had already taken the word, the access completes in ``clk_lane`` (a write
       lands) and its acknowledge is dropped. Otherwise the word is never taken. It has taken
       the word when L5 is no later than the second ``clk_lane`` edge after ``presetn`` falls
       (the third when the fall meets the first edge within the flip-flop's resolving time),
       and never otherwise. The registers keep their values. A transfer that starts in the
       first cycle after ``presetn`` rises is held until the pclk half is ready, and then
       completes normally. The lane half takes it at the ``clk_lane`` edge after the one that
       completes the cut-off access, or at its own L5 if that is later, and the transfer's
       later edges follow from that take. Behind a coefficient access that waits for an update
       its PREADY therefore comes after that access is presented, up to 264 ``clk_lane``
       cycles later than edge 11.
   * - Both
     - Both halves start from their reset state. Transfers end with PSLVERR until the pclk
       half sees the lane half up.

A write presented to ``u_coef``, a coefficient write from APB (at L7 or later, see Timing in
clk_lane) and an update's write-back alike, lands whole if ``rst_n`` falls no earlier than the
start of the cycle in which it is presented. If ``rst_n`` falls in an earlier cycle, the write
is never presented, unless the fall meets the edge that starts the write's cycle within the
flip-flop's resolving time, when it may also land whole. After ``rst_n`` every coefficient
therefore holds its old word or a new one whole.

All three clocks must run while either reset is low, because the lane half enters reset at a
clock edge and each half clears itself against the other half's reset on its own clock.

The table gives the minimum lengths at the pins, with every crossing path held to the
constraints' bound of 11.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Minimum
     - Set by
   * - ``rst_n``
     - 200 ns
     - The lane half must stay in reset until the pclk half has cleared its request
       toggle, and until that clear has reached the lane half's synchroniser. The lane half
       enters reset within two ``clk_lane`` periods of the fall, 25 ns at 80 MHz. The pclk
       half sees the entry within 11.1 + 3 x 40 = 131 ns and clears the toggle at the next
       ``pclk`` edge, by 171 ns. The clear arrives 182 ns after the entry, 207 ns after the
       fall. The lane half leaves reset at the second ``clk_lane`` edge after the pin rises,
       at least 12.5 ns later, so the pin needs 207 - 12.5 = 194.5 ns. By then the pclk half's
       acknowledge synchroniser has also settled (11.1 + 5 x 40 = 211 ns after the entry,
       against at least 200 + 12.5 - 25 + 40 = 227.5 ns before it sees the lane half up). The
       soft-decision FIFO needs less (see Clock-domain crossings).
   * - ``presetn``
     - 80 ns
     - The pclk half must stay in reset until the lane half has cleared its acknowledge
       toggle, and until that clear has reached the pclk half. This takes 11.1 + 3 x 12.5 =
       49 ns, then one ``clk_lane`` edge to 61 ns, then 11.1 ns to arrive, 72 ns in all.
       ``presetn`` passes through two ``pclk`` edges of synchroniser, so ``rst_apb_n`` lasts
       at least 120 ns.
