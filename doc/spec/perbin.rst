Per-bin stage and coefficient update
------------------------------------

``perbin`` sits between the two transforms. For every data element it applies the block's
timing ramp and the adaptive coefficient of the element's bin, and it stores the ramped
spectrum for the block's update. ``coef_update`` adapts the coefficients from the error slot's
spectrum by least mean squares, and it serves the coefficient registers of the APB map on the
same macro port. Both take the forward transform's output in position order. Position p
carries bin k = bitrev8(p), and k' = k - 256 for k >= 128 is the signed bin index. W stands for
``IQ_W``. The model is ``model/perbin.py``.

Ramp and products
~~~~~~~~~~~~~~~~~

The timing offset tau of a block (its header's signed 16-bit value, in 1/1024 sample) is
removed by the linear phase R(k) = exp(-j 2 pi k' tau / 256), taken from the 1024-step table
SC10 (``model/tables.py``, Q14), in which COS[a] = floor(16384 cos(2 pi a / 1024) + 0.5), and
SIN[a] likewise:

* ph18 = (-k' tau) mod 2^18
* a = ((ph18 + 128) >> 8) mod 1024
* R = (COS[a], SIN[a])

The angle is rounded to the nearest table step, so R is within pi / 1024 of the exact phase.
A data element X at position p then gives

* Z = X R: Zr = sat_W(rnd(Xr Rc - Xi Rs, 14)), Zi = sat_W(rnd(Xr Rs + Xi Rc, 14))
* Y = Z W(k): Yr = sat_W(rnd(Zr Wr - Zi Wi, 11)), Yi = sat_W(rnd(Zr Wi + Zi Wr, 11))

with rnd(x, s) = (x + 2^(s-1)) >>> s. Both products use ``cmul``. Z is the input that the
coefficient really sees, so it is what the update correlates with the error. Y goes to the
inverse transform with the element's tags. Elements of kind error or idle pass with their tags
and Y = 0, and they leave nothing in ``u_spec``. (A four-state simulation shows Y unknown for
them until the first coefficient read after reset, because X times 0 is X there.)

.. list-table:: Memory words
   :header-rows: 1

   * - Memory
     - Address
     - Word
   * - ``u_spec`` (512x32)
     - {blk[0], p}
     - Zr in [W-1:0] and Zi in [16+W-1:16], each sign-extended to 16 bits
   * - ``u_coef`` (256x32)
     - k (APB byte address 0x400 + 4k)
     - Wr in [15:0], Wi in [31:16], signed Q11 (2048 = 1.0)

``u_spec`` holds two blocks, one in each half. Block n's error slot must read its half before
block n + 2's data slot writes it, which the block schedule ensures.

Update
~~~~~~

For each element E of block n's error slot (position p, bin k), with Z of the same position
read back from ``u_spec``:

* P = conj(Z) E: Pr = Zr Er + Zi Ei, Pi = Zr Ei - Zi Er, exact in 2W + 1 bits
* W(k) <- sat_16(W(k) + rnd(P, mu)), part by part, with rnd(x, 0) = x

mu (0 to 31) and the adaptation flag are block n's, as ``lane_seq`` captured them at the start
of its data slot. With adaptation off nothing is written. The hardware forms rnd(P, mu) as
(P >>> mu) + P[mu - 1], which is the same value, because the half added before the shift
carries into bit mu exactly when bit mu - 1 is set.

W(k) is the word that ``perbin`` read on port 1 for the error element, so the update needs one
access on port 0 for each element, the write. A bin is read again only in the next slot, 256
cycles later, and its write lands 7 cycles after its read. A data slot therefore uses every
update of the error slots that ended before it, and every coefficient write presented on port
0 before the cycle in which it reads the bin.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Events for the element that is on ``fo`` in cycle c
   :header-rows: 1

   * - Cycle
     - ``perbin``
     - ``coef_update``
   * - c - 2
     - ramp angle computed from position p - 2
     -
   * - c - 1
     - ramp looked up while position p - 1 is on ``fo``
     -
   * - c
     - ``u_coef`` port 1 reads W(k), X R starts
     -
   * - c + 1
     - ``ue_*`` (error element)
     - ``u_spec`` port 1 reads Z
   * - c + 2
     - Z written to ``u_spec`` port 0 (data), W(k) on ``coef1_dout`` and ``ue_w``, Z W starts
     -
   * - c + 3
     -
     - conj(Z) E starts
   * - c + 4
     - Y on ``y_*``
     - products registered
   * - c + 5
     -
     - sums registered
   * - c + 6
     -
     - shift by mu registered
   * - c + 7
     -
     - W(k) written on ``u_coef`` port 0 (adaptation on)

``perbin`` adds 4 cycles from ``fo`` to ``y``, the figure of the critical loop's budget. Each
product takes two cycles (a W x 16 multiply, then the sum with rounding and clamp), and W(k)
must reach the second product together with Z, two cycles after ``fo``. That is exactly the
macro's read latency, so port 1 is addressed in the cycle the element is on ``fo``. The
address is ``fo_idx`` bit-reversed, wired from the forward transform's output register, and
the chip select is one gate from ``fo_valid`` and ``fo_kind``. A registered address would add a
fifth cycle.

R must reach the first product together with X. The angle needs a 9 x 16 product and the
table lookup a cycle of its own, so the angle of position p is computed from position p - 2 and
looked up while p - 1 is on ``fo``. This relies on the positions of a block arriving back to
back, as the forward transform delivers them. Position 0 is bin 0, whose ramp is 1 for every
tau, and is forced to (16384, 0) at the multiplier. Position 1 is bin 128 (k' = -128), whose
angle is bits 10 to 1 of tau + 1. That angle is kept in a register for each of the four block
numbers, refreshed from ``meta_tau`` every cycle, and looked up while position 0 is on ``fo``.

``coef_update`` writes a bin back 7 cycles after its read on port 1, 6 cycles after ``ue_*``.
The macro takes the write at the next rising edge (c + 8), so the update's clock must run
until the edge after its last write-back.

Coefficient access from APB
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_regs`` raises ``coef_req`` with ``coef_we``, ``coef_addr`` and ``coef_wdata`` and holds
all four until the cycle after ``coef_ack``. ``coef_update`` answers each request with one
``coef_ack`` pulse and then waits for ``coef_req`` to fall before it takes the next.
``coef_busy`` is ``coef_req`` or any state but idle, without a register, because it has to
turn the update's gated clock on while that clock is still stopped. The access goes to
``u_coef`` port 0, where the update's write-backs have priority, and follows these rules. Let
t be the first cycle with ``coef_req`` high and u a cycle in which the access could be
presented on port 0.

1. The first attempt is in t + 1 if ``gclk_update`` has an edge at the end of cycle t, else
   in t + 2. ``lane_seq`` registers the clock enable from ``coef_busy``, so an access that
   finds the clock stopped starts one cycle later.
2. No attempt is made in u if an update write-back is presented in u, if port 1 read the
   address in u - 1, or if port 1 read the address for an error element in u - 6 to u - 1.
   The last rule keeps the access off a bin that is inside the update pipeline (read, not yet
   written back).
3. If port 1 reads the address in u itself, ``coef0_csb`` is held high in u and the attempt
   is dropped. Rule 2 then holds the access off in u + 1 as well. Port 1's address is only
   known in its own cycle, because ``perbin`` drives it from ``fo``, so this one case is
   decided in the cycle and not a cycle ahead.
4. A write presented in u is acknowledged in u + 1. A read presented in u is acknowledged in
   u + 2, with its word on ``coef_rdata`` in that cycle only.
5. A write presented in u is seen by port-1 reads presented in u + 1 or later. A read
   presented in u returns the word as left by writes presented up to u - 1.

Port 0 and port 1 are therefore never on one address in one cycle, which the macro does not
allow. The outcomes follow from the rules.

.. list-table:: Outcome of an access by what it meets
   :header-rows: 1
   :widths: 30 35 35

   * - The access meets
     - When it is presented
     - Outcome
   * - nothing on its address
     - at the first attempt, t + 1 or t + 2
     - write acknowledged in t + 2 or t + 3, read in t + 3 or t + 4
   * - a data slot's read of its bin in the cycle of the attempt
     - two cycles later
     - that data slot uses the old coefficient, later slots the written one
   * - a data slot's read of its bin one cycle before the attempt
     - one cycle later
     - as above
   * - an error slot's read of its bin up to six cycles before, or in the cycle of the
       attempt, adaptation on
     - after the bin's write-back, and after the slot's last write-back (see below)
     - a write replaces the updated value, which is lost, and a read returns the updated value
   * - the same, adaptation off
     - seven cycles after the read at the latest
     - a write stays, and a read returns the unchanged value
   * - an adapting error slot's write-backs, from its cycle c0 + 7 to c0 + 262 (c0 the cycle
       of its position 0 on ``fo``)
     - in c0 + 263 at the earliest, the eighth cycle after the slot
     - a write to a bin that the slot has not read yet lands after the slot's update of it.
       The next slot's reads of positions 0 to 6 (bins 0, 128, 64, 192, 32, 160, 96), and of
       position 7 (bin 224) if the write would meet it, come before the write
   * - an error slot's read of its bin after the attempt
     - at the first attempt
     - the update starts from the written value, and a read returns the value before the update

An access is therefore presented at most 264 cycles (3.3 us) after ``coef_req`` rises, and
never between a bin's read and its write-back. In every case a write that lands after a bin's
update replaces it (the design review's finding DR-7). During reset of the lane
domain ``coef_update`` takes no request and gives no acknowledge.

Clocks and reset
~~~~~~~~~~~~~~~~

``perbin`` runs on ``gclk_perbin``, which also clocks ``u_coef`` port 1 and ``u_spec`` port 0.
``coef_update`` runs on ``gclk_update``, which clocks ``u_coef`` port 0 and ``u_spec`` port 1.
``gclk_perbin`` must run in every cycle in which ``fo`` carries a data or error element, in the
cycle before a data block's position 0 (the position-1 angle is taken from ``meta_tau`` then),
and for four cycles after the last element. ``gclk_update`` must run from one cycle after the
first error element of a slot until the edge after its last write-back (eight cycles after the
element leaves ``fo``), and while ``coef_busy`` is high. ``fo`` must carry no data or error
element in a cycle in which ``gclk_perbin`` is stopped, because ``coef_update`` takes port 1's
address from ``fo`` to keep its accesses clear.

``rst_n`` (the lane reset) clears the tags of ``perbin``, its write strobe and ``ue_valid``, and
the valid bits, the access state, ``coef0_csb`` and ``coef0_web`` of ``coef_update``. The
products, the ramp registers and the memories are not reset. No result leaves before it has been
formed from elements that came after the reset, since the outputs are qualified by the cleared
tags.

Ports
~~~~~

Both units have the parameter ``IQ_W`` (default 10, range 9 to 12). Every port is on the
unit's own clock, ``rst_n`` aside. ``u_coef`` port 1, ``u_spec`` port 0 and ``u_spec`` port 1
each have one user, so their addresses are not zeroed between accesses.

.. list-table:: ``perbin``
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir.
     - Contract
   * - ``clk``, ``rst_n``
     - in
     - ``gclk_perbin`` and the lane reset (asynchronous, active low)
   * - ``fo_valid``, ``fo_first``, ``fo_kind[1:0]``, ``fo_blk[1:0]``, ``fo_idx[7:0]``,
       ``fo_re``, ``fo_im`` [W-1:0]
     - in
     - forward transform output from registers, a block's 256 positions back to back
   * - ``meta_tau`` [3:0][15:0]
     - in
     - tau by block number, steady from a cycle before the block's position 0 to its end
   * - ``y_valid``, ``y_first``, ``y_kind``, ``y_blk``, ``y_idx``, ``y_re``, ``y_im``
     - out
     - registered, the element of ``fo`` four cycles earlier, with Y for data and 0 for valid
       error and idle elements
   * - ``coef1_csb``, ``coef1_addr[7:0]``
     - out
     - ``u_coef`` port 1 read in the cycle of a data or error element on ``fo``, with
       ``coef1_addr`` = bitrev8(``fo_idx``) in every cycle
   * - ``coef1_dout[31:0]``
     - in
     - the wrapper's registered read data, two cycles after the address
   * - ``spec0_csb``, ``spec0_web``, ``spec0_addr[8:0]``, ``spec0_din[31:0]``
     - out
     - ``u_spec`` port 0 write of Z, registered, two cycles after the element, ``spec0_web`` = 0
   * - ``ue_valid``, ``ue_idx[7:0]``, ``ue_blk[1:0]``, ``ue_re``, ``ue_im``
     - out
     - registered, an error element one cycle after ``fo``
   * - ``ue_w[31:0]``
     - out
     - W(k) of the element announced one cycle earlier (``coef1_dout``)

.. list-table:: ``coef_update``
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir.
     - Contract
   * - ``clk``, ``rst_n``
     - in
     - ``gclk_update`` and the lane reset (asynchronous, active low)
   * - ``ue_*``
     - in
     - from ``perbin``, as above
   * - ``meta_mu`` [3:0][4:0], ``meta_adapt[3:0]``
     - in
     - by block number, steady through the block's error slot and seven cycles after it
   * - ``coef1_csb``, ``coef1_addr[7:0]``
     - in
     - ``u_coef`` port 1 as ``perbin`` drives it, in the same cycle
   * - ``spec1_csb``, ``spec1_addr[8:0]``
     - out
     - ``u_spec`` port 1 read at {``ue_blk[0]``, ``ue_idx``}, from ``perbin``'s registers
   * - ``spec1_dout[31:0]``
     - in
     - the wrapper's registered read data, two cycles after the address
   * - ``coef0_csb``, ``coef0_web``, ``coef0_addr[7:0]``, ``coef0_din[31:0]``
     - out
     - ``u_coef`` port 0 for write-backs and APB accesses, registered. ``coef0_csb`` is forced
       high in the cycle of a same-address read on port 1 (rule 3)
   * - ``coef0_dout[31:0]``
     - in
     - the wrapper's registered read data, two cycles after the address
   * - ``coef_req``, ``coef_we``, ``coef_addr[7:0]``, ``coef_wdata[31:0]``
     - in
     - from ``lane_regs``, held from the rise of ``coef_req`` to the cycle after ``coef_ack``,
       with ``coef_req`` low for at least one cycle between accesses
   * - ``coef_ack``, ``coef_rdata[31:0]``
     - out
     - one-cycle acknowledge, with read data valid in that cycle only
   * - ``coef_busy``
     - out
     - ``coef_req`` or an access in progress, not registered, keeps ``gclk_update`` on

Verification
~~~~~~~~~~~~

``model/tests/test_perbin.py`` checks the model by hand-worked elements, the ramp against the
exact phase, rounding and clamping at both ends, the update's step and saturation, and the
identities that the hardware relies on: the angle from an 18-bit product, the angle of position
1 for all 65,536 values of tau, the rounding by shift and carry bit, and the quarter-wave
table against all 1,024 entries.

``tests/unit/run_perbin.sh`` regenerates the vectors and the table and compares them with the
committed files, then runs two testbenches for ``IQ_W`` = 10 and 12 with the macros' simulation
models. The vectors are written by ``model/gen_perbin_cases.py`` into ``tests/cases/perbin/``.
``perbin_tb`` drives 12 slots (8 data blocks with tau of +3.5, -2.25, +7.7, -6.1 samples, the
two extremes, 0 and -1/1024, 3 error blocks, an idle slot and two gaps), back to back, and
compares in every cycle the port-1 address, ``ue_*``, the ``u_spec`` write, the coefficient read
and ``y``, 36,665 comparisons in all, and the table for all 1,024 angles. ``coef_update_tb``
runs both units with their macros and the two clock gates. It writes all 256 coefficients with
the lane idle and the update's clock on only through ``coef_busy``, then runs 12 slots in the
order of the block schedule with adaptation at mu = 6, 0, 9 and 12 and off, while ten accesses
meet the update as the table above lists: a write to a bin just read by an adapting slot, a
read and a write of bins in the update pipeline, accesses with adaptation off, a write that
meets a data slot's read of its bin, and writes ahead of a read. The landing of each access is
computed from rules 1 to 5 by the vector generator. Last, all 256 coefficients are read back
and compared with the model, and the update's clock must stop once the port is idle.
Every cycle also checks that neither macro sees one address on both ports. Both benches pass
in the four-state simulator as well, where an unknown value fails every comparison.
