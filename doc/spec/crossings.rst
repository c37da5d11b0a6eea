Clock-domain crossings
----------------------

Signals pass between the three functional clocks in two places, the soft-decision FIFO
from ``clk_lane`` to ``clk_fec`` and the APB handshake between ``pclk`` and ``clk_lane``.
Each of the two resets also crosses into every domain that it does not reset directly.
Every foreign signal enters through the synchroniser module ``sync_bit``. Wide data is
never synchronised. It is held still and taken into a register whose enable follows from a
synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 26 16

   * - Source register or signal
     - From
     - To
     - Scheme
     - Stages
   * - ``wr_bin[6]``, ``wr_gray_low`` in ``soft_fifo`` (write pointer, Gray)
     - ``clk_lane``
     - ``clk_fec``
     - synchroniser
     - 4
   * - ``rd_bin[6]``, ``rd_gray_low`` in ``soft_fifo`` (read pointer, Gray)
     - ``clk_fec``
     - ``clk_lane``
     - synchroniser
     - 4
   * - ``words`` into ``m_data`` in ``soft_fifo``
     - ``clk_lane``
     - ``clk_fec``
     - qualified by the write pointer
     -
   * - ``rst_fec_n``
     - ``clk_fec``
     - ``clk_lane``
     - synchroniser (level)
     - 2
   * - ``rst_lane_n``
     - ``clk_lane``
     - ``clk_fec``, ``pclk``
     - synchroniser (level)
     - 2
   * - ``req_toggle`` in ``apb_if``
     - ``pclk``
     - ``clk_lane``
     - synchroniser
     - 4
   * - ``req_addr``, ``req_write``, ``req_wdata`` in ``apb_if`` into ``cap_*`` in ``lane_regs``
     - ``pclk``
     - ``clk_lane``
     - qualified by ``req_toggle``
     -
   * - ``ack_toggle`` in ``lane_regs``
     - ``clk_lane``
     - ``pclk``
     - synchroniser
     - 4
   * - ``ack_rdata``, ``ack_error`` in ``lane_regs`` into ``prdata``, ``pslverr`` in ``apb_if``
     - ``clk_lane``
     - ``pclk``
     - qualified by ``ack_toggle``
     -
   * - ``rst_apb_n``
     - ``pclk``
     - ``clk_lane``
     - synchroniser (level)
     - 2

Registers are named within their module. Gray bit 6 of each pointer equals binary bit 6,
so it is not held twice.

Bounds
~~~~~~

Every crossing path is held to 11.1 ns by a maximum delay that ignores clock latency, and
has no hold check. Two properties rest on that bound.

Held data is still when it is taken. A FIFO word is written at the same ``clk_lane`` edge
that moves the write pointer. The read side sees the new pointer after 4 ``clk_fec`` edges
and loads ``m_data`` at the fifth, at least 44 ns after the write, which leaves 33 ns after
the 11.1 ns bound. In the same way, ``lane_regs`` copies the held word at least 50 ns after
the request's flip, and ``apb_if`` takes the read data at least 160 ns after the
acknowledge's flip.

A toggle or pointer that a reset clears is never seen before that reset. A reset clears its
own side's toggle or pointer and drops its level in the same instant. On the other side the
level is visible after at most 3 edges from its arrival. The first edge may go metastable
and resolve to the old value, the second captures it, and the third brings it out of the
second stage. The cleared toggle needs at least 4 edges from its arrival. The two arrivals
differ by less than the 11.1 ns bound, and this is less than one period of every receiving
clock (12.5, 11.111 and 40 ns). The level therefore shows no later than the toggle. In a
cycle that shows both, the reset takes precedence. At ``clk_fec`` the margin is only 11 ps
of bound against period, but the real difference between two such paths is a small part
of the bound.

Soft-decision FIFO
~~~~~~~~~~~~~~~~~~

``soft_fifo`` holds 64 words of 32 bits in flip-flops, written by ``derot_slice`` in
``clk_lane`` and read towards the decoders in ``clk_fec``. Each side keeps a 7-bit binary
pointer and its Gray copy. The read side loads ``m_data`` from the word at its pointer
whenever the synchronised write pointer differs from its own and ``m_data`` is empty or
being taken. The depth holds the 48-word credit that ``lane_seq`` takes for each block
(the block schedule's first rule). The output register holds one more word, so up to 65
words can be in flight.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Rule
   * - ``fifo_wr``
     - A write in a ``clk_lane`` cycle is allowed while ``fifo_free`` in that cycle is above
       0. A write into a full FIFO is dropped.
   * - ``fifo_free[6:0]``
     - Free words as the write side sees them, 0 to 64, from a register. The value in a
       cycle counts every write up to the cycle before. Reads are counted about 6
       ``clk_lane`` cycles late, so it never exceeds the true free space.
   * - ``m_valid``, ``m_data``
     - From registers. Once ``m_valid`` is high, both hold until ``m_ready``, except that a
       ``clk_fec`` reset clears ``m_valid``. The read side delivers up to one word per
       ``clk_fec`` cycle.

A word written at a ``clk_lane`` edge reaches ``m_valid`` 4 to 5 ``clk_fec`` periods later
(44 to 56 ns) when the FIFO was empty.

Each side is cleared by its own reset, and it sees the other side's reset as a 2-stage
level that clears it synchronously. Both resets come from ``rst_n``, so in the chip
``rst_fec_n`` falls with the pin and ``rst_lane_n`` at the next ``clk_lane`` edge (releases
1.0 to 1.7: with the pin). Each side alone is still specified, because the two releases
differ and the unit is tested that way.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_lane_n``
     - The write pointer and ``fifo_free`` clear at once. The read side sees the reset within
       4 ``clk_fec`` cycles and then stops loading and returns its pointer to 0. Words in
       the FIFO are lost, except those that the read side loads before it sees the reset.
       A word already in ``m_data`` is still offered until it is taken. ``fifo_free``
       reads 64 again from the third ``clk_lane`` edge after ``rst_lane_n`` rises.
   * - ``rst_fec_n``
     - ``m_valid`` falls at once and every word in the FIFO is lost. The write side sees the
       reset within 4 ``clk_lane`` cycles and then holds ``fifo_free`` at 0, keeps its
       pointer at 0 and drops every write. Words written between the reset and that moment
       are lost too. ``fifo_free`` rises when the write side sees the read side up again.
   * - both
     - The FIFO is empty, ``m_valid`` is 0, and ``fifo_free`` is 0 until both sides are up.

Before a side leaves reset, the other side must have cleared its pointer, and the cleared
pointer must have reached the resetting side's synchroniser. For a ``clk_lane`` reset this
takes 11.1 + 4 x 11.111 + 11.1 = 67 ns after ``rst_lane_n`` falls, which is up to 25 ns after
the pin, and for a ``clk_fec`` reset 11.1 + 4 x 12.5 + 11.1 = 72 ns. ``rst_n``'s minimum of
200 ns (Registers, Resets) covers both. The clocks
must run during the reset.

APB handshake
~~~~~~~~~~~~~

The pclk half, ``apb_if``, holds one word, made of ``req_addr[9:0]`` (``paddr[11:2]``),
``req_write`` and ``req_wdata``, and flips ``req_toggle``. The lane half, ``lane_regs``,
takes the word when its synchronised copy of ``req_toggle`` differs from its own
``ack_toggle`` and it is idle. It copies the word into its own registers and decodes it in
the next cycle. A register access completes in that cycle. A coefficient access raises
``coef_req`` and completes on ``coef_ack``. On completion ``lane_regs`` loads
``ack_rdata`` and ``ack_error`` and flips ``ack_toggle``. ``apb_if`` sees the flip through
its own synchroniser, loads PRDATA and PSLVERR and raises PREADY for one cycle. Transfer
times are under Registers.

The copy in ``lane_regs`` costs 43 flip-flops. The held word then enters ``clk_lane`` only
through registers whose enable comes from the synchroniser. ``coef_update`` also gets an
address and data that cannot change under it. Without the copy, a master restarted by
``presetn`` could overwrite the held word while a coefficient access still waits in
``lane_regs``.

While ``apb_if`` sees the lane half in reset, it holds ``req_toggle`` at 0, which is the
value that the lane half's reset leaves on the other side. It answers every transfer at
once with PSLVERR and ends a waiting transfer the same way. The ``lane_up`` level resets to
0, so after its own reset ``apb_if`` waits two cycles for the level to be sampled before
it starts a transfer. A transfer also starts in an access phase whose setup phase fell
inside the reset. ``rst_apb_n`` rises two ``pclk`` edges after ``presetn``, so a master
that starts at once would otherwise never be answered.

While ``lane_regs`` sees the pclk half in reset, it holds ``ack_toggle`` at 0 and takes
no word. An access that it has already taken still completes, because ``coef_req`` is
never withdrawn. Such an access is marked as orphaned, and its acknowledge is dropped.
Without the mark, a late ``coef_ack`` would complete the next transfer with the old
access's data.

The held word in ``apb_if`` and ``ack_rdata`` and ``ack_error`` in ``lane_regs`` have no
reset. The other side may be taking them in the very cycle that the owner's reset falls,
and a register cleared under it could be taken half cleared. Neither is seen before it is
first written.

Unit tests
~~~~~~~~~~

Both crossings have a unit testbench that drives ``rst_n`` and ``presetn`` (or each FIFO
side's reset) through the project's reset synchroniser from pins of their own. Each run
starts from a random register state, five seeds each.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Testbench
     - Runs
     - Checks
   * - ``soft_fifo_tb``
     - ``clk_lane`` 12.5 ns and ``clk_fec`` 11.111 ns at a random phase. 4,000 words of
       random traffic with random stalls on both sides. A full FIFO with an overflow write.
       The empty FIFO. 24 resets in mid-traffic of each side alone and of both, at 100 ns
       and longer. A second full test at the end.
     - Every word delivered was written and is delivered once and in order. Only the
       losses above occur. ``m_valid`` is low in ``clk_fec`` reset and holds until
       ``m_ready``. ``fifo_free`` stays within 0 to 64 and is 0 in either reset. The full
       FIFO holds 65 words. A word written into the empty FIFO reaches ``m_valid`` after 4
       to 5 ``clk_fec`` periods.
   * - ``apb_tb``
     - ``pclk`` 40 ns and ``clk_lane`` 12.5 ns at a random phase, each reset level delayed
       by a random 0 to 11 ns. Every register read, written and refused. The counters,
       including the collisions above and saturation. 256 coefficients written and read
       against a stand-in for ``coef_update`` that waits 0 to 350 cycles. 40 ``rst_n``
       alone and 40 ``presetn`` alone in mid-access, at the minimum length and longer. A
       transfer in the first cycle after 10 of the ``rst_n`` pulses and after every
       ``presetn`` pulse. 30 of both together at their minimum lengths at random offsets.
     - Every coefficient access and control-output change matches one issued transfer,
       once and in order. PREADY without error comes only after the effect. PSLVERR comes
       only as specified, in the first access cycle while the lane half is in reset. Read
       data is checked, and the APB outputs are 0 outside their cycle.

The tests are also seen to fail. Broken copies of the RTL failed at least 6 of 8 seeds
each. These copies had no synchronous clear on either half, 2-stage toggle synchronisers
on either half, no orphan mark, no copy of the held word, an early PREADY, a FIFO read not
qualified by the pointer, no clear on either FIFO side, and an optimistic ``fifo_free``.
A simulation without metastability cannot show two things: the 4-stage pointer
synchronisers of the FIFO, whose reset level shares a port with the side's own reset, and
the gating of ``apb_if``'s acknowledge by ``lane_up`` when both arrive in one cycle. Both
rest on the argument under Bounds.
