Verification
------------

The top-level testbench (``tb/demod_lane_tb.sv``) checks ``demod_lane`` at its ports only. It
is written from this specification and the interface specification, and it compares every
soft beat that leaves the lane with the bit-exact model. Each run reads its stimulus and the
model's expected output from ``tests/cases/bench/RUN/``, which ``model/vectors.py`` writes
through the lane model's own interface (``model/lane.py``). The same runs are the sign-off
bench: Verilator builds them, each must end with ``BENCH PASS``, and all twelve together take
well under the 40 s of CPU time that sign-off allows.

Checks
~~~~~~

The bench drives the sample input, the soft output's ``m_ready``, the APB port and both
resets, with ``clk_lane`` at the ``+period_ns`` it is given (12.5 ns), ``clk_fec`` at
11.111 ns and ``pclk`` at 40 ns, each with its own phase. One run, ``test_mode``, sets
``test_mode`` to 1 from time 0, before any clock edge, keeps ``scan_en`` at 0 and runs
``scan_clk`` at 50 ns. All three domains then run on ``scan_clk``, and so does the bench,
while the functional clocks keep running unused. Its components are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Component
     - Function
   * - Input driver
     - Offers the run's beats in order, saturated (``s_valid`` held high), bursty (idle
       cycles at random between beats) or paced (one block per N cycles). An offered beat
       stands until it is taken, except in ``stalls`` and ``test_mode``, where a beat that is
       not taken is withdrawn for a cycle with random data in its place and then offered
       again, as the interface allows. Records the cycle in which each beat was first offered
       and the cycle in which it was taken.
   * - Output monitor
     - Drives ``m_ready`` (always high, low at random, held low, or high for an exact number
       of beats) and compares each beat taken with the next expected beat of the open phase.
       A beat with no phase open, a beat beyond the expected count and a beat that differs
       are errors.
   * - APB master
     - Accesses with a setup and an access phase, waiting for PREADY for at most 400
       ``pclk`` cycles. An access may start in the very cycle in which a reset ends. A
       master in reset drops its access, so the bench does the same when ``presetn`` falls.
       Measures each transfer's length against the register interface (APB transfer): 8
       cycles for every register access, refused address and refused write once both
       resets have been high for 12 ``pclk`` cycles, 9 to 11 for every coefficient access
       made with no block in flight, and the lengths after each reset where a run makes the
       first access. Lengths are not checked in ``test_mode``.
   * - Resets
     - ``rst_n`` and ``presetn`` alone or together, at any time, for a given length.
   * - Steady checks
     - ``scan_out`` is 0 in ``func``, that is in every run but ``test_mode``. ``s_ready``
       and ``m_valid`` are low while ``rst_n`` is low (on release 1.8's copy ``s_ready`` from
       the third ``clk_lane`` edge that finds it low, see Resets), and PREADY, PSLVERR and
       PRDATA while ``presetn`` is low. PSLVERR and PRDATA are 0 outside PREADY's cycle. An
       offered soft beat is neither withdrawn nor changed before it is taken, unless a reset
       came in between. No input beat is taken while the lane is in reset or disabled.
   * - Watchdog
     - A run ends with ``BENCH FAIL`` after 120,000 lane cycles of simulated time (1.5 ms at
       12.5 ns, 6 ms in ``test_mode``), and every wait has a limit of its own in cycles.

A run stops at its first eight errors and prints ``BENCH FAIL`` with the reason as its last
line.

Phases and the coefficient lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run is one or more phases. A phase is a stretch of traffic whose expected output starts from
a known lane state, either the start of the run or the end of a reset, with its own register
settings. The model produces each phase's soft beats and, for each of its blocks, the index of
the input beat that completed it, from which the bench measures latency.

With adaptation on, the soft beats depend on which updates each block sees. A block sees the
update of every block whose error slot started before its own data slot (the coefficient lag).
Runs with adaptation on keep their timing so that the lag is fixed: 2 with the input
saturated, 1 for the first block after the lane has been idle, and 1 for blocks paced at one
per 1024 cycles. Runs whose timing is random (stalls, bursty input) have adaptation off, so
that every beat is exact whatever the timing.

A reset of ``rst_n`` in mid-traffic discards the blocks in flight, including soft beats
already in the FIFO. The beats that left before the reset must be a prefix of the phase's
expected beats, and are checked beat by beat as they come. The rest are excluded, the run
prints how many, and no beat of that phase may follow the reset. The coefficient memory keeps
its contents through ``rst_n``, so a run with adaptation off continues with the same
coefficients.

Figures
~~~~~~~

Three figures come from the ports. Sign-off takes ``bench_block_interval_cycles`` from the
``workload`` run, ``bench_max_llr_latency_cycles`` as the largest over the runs that print it,
and ``bench_min_update_lead_cycles`` as the least.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Line
     - Measure
     - Runs
   * - ``FIGURE block_interval_cycles``
     - Mean ``clk_lane`` cycles between the first soft beats of consecutive blocks, over all
       18 blocks (17 intervals), rounded to the nearest cycle. The FIFO crossing moves each
       time by less than a cycle, which the mean over 17 intervals reduces below the rounding.
     - ``workload``
   * - ``FIGURE llr_latency_cycles``
     - Worst over the run's blocks of the ``clk_lane`` cycles from the block's last taken
       input beat to its first soft beat taken at the output port, rounded up. This is
       conservative against the requirement, which ends when the beat enters the FIFO: it
       includes the FIFO's crossing to ``clk_fec``.
     - Every run in ``func`` whose output drains (``m_ready`` held high), in ``stalls`` over
       its paced phase
   * - ``FIGURE update_lead_cycles``
     - Least over blocks n of the cycles from block n's last coefficient write to block
       n + 3's first coefficient read (formula below).
     - Runs with the input saturated and adaptation on

The ``workload`` run also prints ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``,
the times of the first soft beats of its second and last blocks. Between them every engine is
busy at full rate, so they bound the window from which power is taken.

The update lead is derived at the ports. With the input saturated, the intake holds block
n + 1's last beat until data slot n has ended, so the cycle in which that beat is taken gives
the data slot's start: D_n = t(last beat of block n + 1) - 256. The error slot of block n
starts at the first odd slot at or after D_n + 768 with its FIFO credit granted, so
E_n = D_n + 768 + 512 m, and since a block's first soft beat leaves less than 512 cycles after
its error slot starts, m = floor((F_n - D_n - 768) / 512), with F_n the cycle of block n's
first soft beat. A slot's position 0 leaves the intake 4 cycles after the slot starts and the
forward transform 269 cycles later. ``u_coef`` port 1 reads the position's bin in that cycle,
and the update writes a bin back 7 cycles after its read. So

    lead_n = (D_{n+3} + 273) - (E_n + 273 + 255 + 7) = D_{n+3} - E_n - 262

which is 506 cycles at full rate (D_{n+3} - E_n = 768). The bench also checks that
consecutive data slots start a multiple of 512 cycles apart. The bit-exact comparison with the
model at coefficient lag 2 shows the order itself: a block that saw a later or an earlier
coefficient would differ.

Runs
~~~~

Every run seeds the 256 coefficients over APB with the lane disabled and its engines idle,
after both resets, before it enables the lane, and its first access after those resets ends
at edge 11 as the register interface gives it. IQ_W is 9, the top's default.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26 14

   * - Run
     - Stimulus and checks
     - Shows
     - Finding
   * - ``workload``
     - OQPSK, 18 blocks, dispersive channel, adaptation on, input saturated, output
       draining. Prints all three figures. The activity for power comes from this run.
     - 512-cycle block interval, latency with saturated input, update lead
     - DR-3, DR-4
   * - ``8psk_tau``
     - 8PSK, 60 blocks, header tau +3.5 samples, dispersive channel, adaptation on from the
       matched-filter seed. The model's decision-error power falls by more than 1.5 dB over
       the run.
     - The gradient carries the ramp, the coefficients converge
     - DR-2
   * - ``oqpsk_phase``
     - OQPSK, adaptation on. Two segments of 6 blocks at carrier phases of 90 and 135
       degrees, where at each segment start the fourth power cannot tell phi from
       phi + 90 degrees. Two segments at header tau -16384 and +16384, the ends of the
       allowed range, where the model decides correctly. Then eight segments of two blocks
       at phases 22.5 degrees apart and signal levels of 16, 32, 64 and 100 (RMS, 8-bit
       steps), each start resolved without a reference.
     - Carrier estimate on full complex samples, the stagger statistic's choice at many
       phases and levels, the shifted response does not wrap round the block
     - DR-1, DR-2, SR-1, SR-4
   * - ``stalls``
     - 8PSK, adaptation off, bursty input (25% idle) that withdraws a beat not taken,
       ``m_ready`` low at random (30%). The output is held low for 6000 cycles, until the
       FIFO is full and ``s_ready`` has stayed low for over 1000 cycles. Every block writes
       48 words, so the words held are then the multiple of 48 written less those taken (18
       to 65, output register included). Exactly enough beats are taken to leave 47 free
       words in the FIFO, and no input beat may be taken for 1536 cycles. One more beat
       leaves 48, and the lane must take input again within 1088 cycles. The output is
       held low again for 4000 cycles after the first segment's last block, while the input
       pauses. Then a third segment of 24 blocks paced at one per 680 cycles, output
       draining, whose last beats fall into the last-beat hold (see below).
     - Backpressure at block boundaries, the 48-word credit at its edge, a credit for every
       block including a segment's last, no soft beat lost, ``s_data`` read only when a
       beat is taken, the last-beat hold
     - SR-2, LR-1
   * - ``full_scale``
     - OQPSK, adaptation off, LLR scale 1 (soft decisions linear over the whole sample
       range), header tau 0, coefficients 1.0 in every bin. 24 blocks of silence with one to
       four pairs of pulses each, a pulse of amplitude a on an axis and one of a / sqrt(2)
       on each part on a diagonal, whose fourth powers cancel: the power sum at the CORDIC's
       input is at most 13 LSB, so the phase rests on its last rotations. Then full-scale
       noise and a full-scale tone, which saturate the forward transform in seven of its
       eleven stages. The lane drains, every coefficient is rewritten with a gain of 1.2 to
       3.5 at a random phase, and 12 blocks of full-scale noise drive the per-bin product
       to -256 and 255 and to the values next to them.
     - Bit-exact arithmetic at the edges: saturation in the transforms and the per-bin
       product, a phase estimate from a near-zero power sum
     -
   * - ``reset_lane``
     - OQPSK, adaptation off. ``rst_n`` alone falls 3 ns after edge D_5 + 2, timed from the
       slot grid at the ports, while the intake reads block 5 from its buffer. Block 3's last
       12 soft beats are held in the FIFO until 100 ns before the fall, so that they are
       leaving when it falls, and an APB write of the LLR scale is in its access phase. The
       hold is short enough that block 4's credit, and with it data slot 5, is not delayed.
       An access in the first ``pclk`` cycle after the reset ends must be refused with PSLVERR
       in 2 cycles, and CTRL and the LLR scale read their reset values right after it and 200
       ``pclk`` cycles later. The input resumes mid-segment and the lane discards it up to the
       next segment start.
     - No replayed access, accesses complete with PSLVERR while the lane half is in reset,
       framing after reset, the intake's read port released in reset
     - DR-5, DR-6, SR-5
   * - ``reset_apb``
     - 8PSK, adaptation off, traffic throughout. Six times ``presetn`` alone falls in
       mid-access (reads of CTRL, writes of a coefficient and the LLR scale), at 0 to 15
       cycles into the access phase. A read in the first ``pclk`` cycle after each reset
       must return its own register, with PREADY at edge 11. Afterwards, with ``rst_n`` held
       low, writes and a read complete in 2 cycles with PSLVERR and leave nothing behind.
     - No phantom access, no PREADY before the word is taken, traffic untouched by
       ``presetn``
     - DR-5, SR-5
   * - ``framing``
     - OQPSK, adaptation off. A header with bit 20 set, then two ordinary blocks holding
       beats that read as headers, all discarded. The input stops after beat 60 of a block,
       ``rst_n`` is pulsed, and the input resumes with beat 61, which reads as an ordinary
       header. Checks the framing-error count and blocks done against the model. Then the
       collision phase ``collide_count``.
     - Resynchronisation only on a segment-start header
     - DR-6, SR-3
   * - ``coef_apb``
     - OQPSK. Every coefficient read back after seeding, every register read after reset,
       written and read back; writes to the read-only registers change nothing; reads and a
       write outside the map are refused with PRDATA 0. Then 12
       blocks with adaptation on at mu 31, where the update reads and writes every bin with
       a step of zero: after each of 9 blocks, a write aimed at the update of its own bin,
       spread over 13 cycles around the bin's read. The update's write-backs hold port 0, so
       the write lands after them and before the next data slot reads the bin, and all 256
       coefficients are then compared with the model. Then 12 blocks at the usual mu: per
       block a write before a bin's update, a write after another's and a read of a third
       after its update, each timed, from the block schedule, to land between the accesses
       that fix its order. At the end all 256 coefficients must equal the model's. Then the
       collision phases ``collide_coef`` and ``collide_apb``.
     - APB coefficient access with the engines idle, writes landing after their bin's
       update, the order of writes, reads and updates
     - DR-7, DR-8
   * - ``mode_change``
     - Adaptation on. OQPSK; the mode is written to 8PSK between two blocks, timed from the
       data-slot grid seen at the ports; a new 8PSK segment start; the input stops and the
       mode returns to OQPSK while the lane is idle; an OQPSK segment. Then the collision
       phase ``collide_regs``.
     - Mode taken at a block's data slot, the unwrap reference dropped
     -
   * - ``resets_min``
     - From a random start state (``+verilator+rand+reset+2``). Both resets, ``rst_n``
       alone and ``presetn`` alone, each at the specification's minimum length, each with
       an access in the first ``pclk`` cycle after it (PREADY at edge 11 after ``presetn``,
       refused in 2 cycles after ``rst_n`` alone) and a short segment that must come out
       exactly. Then each reset and both swept over 32 consecutive ``clk_lane`` cycles of a
       coefficient write: a write that completed without PSLVERR took effect, one that the
       reset met in flight (PSLVERR, or dropped by the master) took effect or not, and no
       other coefficient changed. Then eight times ``rst_n`` at its minimum length at a
       different point, 0 to 110 ns after a soft beat was taken, while soft beats cross to
       ``clk_fec``, each followed by an access in the first cycle; the segment after the last
       must come out whole. Then the two sweeps over the crossings described under Resets.
     - Minimum reset lengths, resets in every cycle of a crossing, no replayed, lost or
       phantom access, no phantom or repeated soft beat
     - DR-5, SR-5
   * - ``test_mode``
     - ``test_mode`` 1 and ``scan_en`` 0: ``scan_clk`` (50 ns) replaces all three clocks at
       their roots, with the scan ports unconnected in RTL. Up to release 1.2 every clock gate
       is open in this run; on release 1.3's patched RTL the test enable is ``scan_en``, so
       every gate follows its enable, as in the other runs. OQPSK, adaptation on. 6 blocks paced at one per 1024 cycles (coefficient lag
       1), then, after the lane has drained, 8 blocks with the input saturated and beats
       withdrawn when not taken. No figure is printed.
     - The lane demodulates bit-exactly in test mode, every domain on ``scan_clk``
     -

The layout and clock findings (DR-9, DR-10, DR-11) are shown by the flow; ``test_mode`` only
shows that the lane works on ``scan_clk``. Scan shift is simulated by its own script.

Resets
~~~~~~

The interface specification (Resets of the lane) and the register interface (Resets) give the
outcome of each reset and its minimum length, 200 ns for ``rst_n`` and 80 ns for ``presetn``.
The runs cover the requirements as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Runs
   * - ``rst_n`` alone in mid-traffic
     - ``reset_lane`` (the intake reading its buffer, soft beats leaving, an APB write in
       flight), ``framing`` (half a block in the intake), ``resets_min`` (eight times while
       soft beats cross)
   * - ``presetn`` alone in mid-traffic
     - ``reset_apb`` (six times in mid-access), ``resets_min`` (over the crossing of eleven
       blocks' first soft words)
   * - An access in the first cycle after each reset ends
     - ``reset_lane``, ``reset_apb``, and every reset of ``resets_min``
   * - Each reset at its minimum length, alone and together
     - ``resets_min``: both from a random start, each alone, and in the sweeps both falling
       together (``presetn`` rising first) and ``rst_n`` falling first with ``presetn``
       150 ns later (``presetn`` rising last)
   * - From a random start state
     - ``resets_min`` (``+verilator+rand+reset+2``)
   * - In each cycle of an APB write's handshake
     - ``resets_min``, handshake sweep
   * - In each cycle of a soft word's FIFO crossing
     - ``resets_min``, crossing sweep
   * - A write presented to ``u_coef`` in the cycle in which ``rst_n`` falls (release 1.8)
     - Unit bench ``coef_reset`` (``tests/unit/coef_reset_tb.sv`` in the respin's tests patch,
       run with ``make respin-unit``): ``rst_n`` falls in the second half of a cycle that
       presents a write-back, and again of one that presents an APB coefficient write. Port 0's
       ``csb0`` and ``web0``, sampled at each falling edge of ``gclk_update``, must hold at the
       next rising edge, and the bin must read the new word after the reset. It fails on
       release 1.7's lane reset (``make respin-reset-before``, in CI) and with ``+break=1``.
       The assertion ``a_coef_inputs_steady`` checks every input of ``u_coef`` the same way in
       every run of the top-level bench.
   * - No port takes a transfer while the logic behind it is in reset
     - Steady checks in every run (``s_ready``, ``m_valid``, and the APB outputs at 0 while
       ``presetn`` is low; on release 1.8's copy ``s_ready`` is judged from the third
       ``clk_lane`` edge that finds ``rst_n`` low, since the lane domain enters reset at the
       first edge that samples the pin low, which for a fall at an edge is the next one),
       PSLVERR in 2 cycles after ``rst_n`` in ``reset_lane``,
       ``reset_apb`` and ``resets_min``, input offered from the first cycle after every reset
       of the crossing sweep

The handshake sweep takes a write of LLR_SCALE and then a write of a coefficient, each with
the lane idle. Its length without a reset, measured first, gives the span: 26 lane cycles from
the rise of PSEL to PREADY for the register and 32 for the coefficient. Each of the four
resets above then falls at every lane cycle from two before PSEL rises to two after PREADY,
272 resets in all, at a phase within the cycle that differs between the resets. Each pin is
held for exactly its minimum, and a write of another value starts in the first ``pclk``
cycle after the last pin rises. For every point the run checks the following.

- A write that the reset met in flight ends within five ``pclk`` edges of ``rst_n`` falling,
  or is dropped by the master in reset. PSLVERR comes only with ``rst_n`` low while the write
  was in flight.
- The first write after ``rst_n`` alone is refused with PSLVERR in 2 cycles. After ``presetn``
  alone it is carried out, and a register write ends with PREADY at edge 11.
- The written register then reads the first write's value if it was carried out. Otherwise
  LLR_SCALE reads its reset value after any reset with ``rst_n``, and a coefficient, or
  LLR_SCALE after ``presetn`` alone, reads the swept write's value, or the value before it
  when that write was dropped or refused.
- CTRL reads its reset value after ``rst_n`` and is unchanged after ``presetn`` alone. A
  coefficient that no write addressed keeps its seed, so no access was made up.
- The register reads the same again about 30 ``pclk`` cycles later, so no write was
  replayed late.

The crossing sweep streams one block at a time from an idle lane. Its last beat is taken at
L, its data slot starts at L + 2 and its first soft word is written into the FIFO at L + 829,
as the control section gives it. ``rst_n`` alone and both resets together each fall at 12
points 7.2 ns apart, from 12.2 ns before that write to 67 ns after it, when the word has been
taken at the port (5 to 6 ``clk_fec`` periods after its write), so that every ``clk_lane``
and every ``clk_fec`` cycle of the crossing has a point. Input is offered again, and CTRL read,
in the first cycle after the reset ends. The beats that left before the reset must be the
block's first, the first of them taken 5 to 6 ``clk_fec`` periods after its write, and none may
leave after it. The next block must then come out exactly, so the FIFO held no old word. The
same is done with the output held until the block's 48 words fill the FIFO. Last, ``presetn``
alone falls at 11 points over the same span, one in the first word's crossing of each of
eleven blocks in a saturated segment, with a read in the first cycle after each, and the
segment must come out whole.

Last-beat hold
~~~~~~~~~~~~~~

With the soft output draining, block n's last beat is not taken from D_n-1 + 511 until error
slot n-1 has started at D_n-1 + 768, and it is taken at D_n-1 + 769 (the control section,
Last-beat hold). ``stalls`` paces its third segment at one block per 680 cycles, so that a
last beat often arrives inside that window. At the ports the bench finds D_n-1 from block
n-1's first soft beat, which is written into the FIFO at D_n-1 + 826 (8PSK) and taken 5 to 6
``clk_fec`` periods later. The window of 11.1 ns is narrower than a lane cycle, so D_n-1 is
exact. For every block of the segment it checks that the last beat was taken no earlier than
D_n-1 + 256 and not from D_n-1 + 511 to D_n-1 + 768, that a last beat first offered in that
window was taken at D_n-1 + 769, and that no block took more than 1,084 cycles plus the
6 ``clk_fec`` periods of the port from its last beat to its first soft beat. It counts the
last beats held in the window: 8 of 23, and the run fails if there are none. The worst
latency, 1,087 cycles, is printed as the run's figure.

The checks of both sections were seen to fail on copies of the RTL with a known fault. The
sweeps were run alone, with ``+sweeps_only``. Without the clear of ``req_toggle`` in ``apb_if``
(a replayed write), the handshake sweep failed at its first point, where LLR_SCALE read 0
instead of its reset value and CTRL read 0x41. With ``m_valid`` left out of the FIFO read
side's reset, the crossing sweep failed with soft beats after the reset. With ``hold_last``
left out of the intake's ``s_ready``, ``stalls`` failed with 14 blocks over the latency bound,
up to 1,201 cycles. With PRDATA kept after a read, ``reset_apb`` failed on PRDATA outside
PREADY's cycle.

Collision phases
~~~~~~~~~~~~~~~~

Four collision phases (``tb/collision_phases.svh``) check the outcomes that the interface
specification gives where requests meet on one register, coefficient or resource. Each is
carried by one of the runs above and follows that run's own checks. It starts from both resets
and seeds the coefficients as a run does, and its vectors are in a folder of its own inside the
run's. Each places the event to the ``clk_lane`` cycle from the ports alone. A block sent to an
idle lane has its last beat held and then offered so that it is taken at a chosen edge, which
fixes the data slot's start (the edge after). An APB access is started so that its setup phase
ends at the ``pclk`` edge whose sixth, seventh or eighth ``clk_lane`` edge (Registers, Timing in
clk_lane) is the cycle aimed at. Only some ``clk_lane`` edges have a ``pclk`` edge in the cycle
before, so where a block carries two exact aims its last beat is placed so that both can be
reached. Each check that turns on one cycle was seen to fail, in the run that carries it, with
its aim moved by one cycle. The write on a data slot's read of its bin fails a cycle earlier,
because a cycle later gives the same outcome. The LLR scale's write against a data slot's first
cycle, and the BLOCKS and STATUS accesses against their counts, fail a cycle either way. The
write met by ``rst_n`` fails with the fall moved after L7.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - Phase
     - Stimulus and checks
     - Run
     - Result
   * - ``collide_coef``
     - OQPSK, four single-block segments, adaptation on in the first three. A coefficient
       write presented in the cycle in which the data slot reads its bin (the block uses the
       old value, the update starts from the new one), one presented ten cycles before the
       update's first read (the update starts from it), and one in the cycle in which the
       update reads its bin (PREADY after the slot's last write-back, and the written value
       stays). A read on the update's read of its bin returns the updated value. A write
       waiting on the update is cut off by ``presetn``: it still lands, and the read made in
       the first cycle after the reset completes after the update. With adaptation off, a write
       and a read on their bins' reads take at most 3 extra ``pclk`` cycles. Every soft beat
       and all 256 coefficients against the model.
     - ``coef_apb``, first
     - passes
   * - ``collide_regs``
     - OQPSK. The LLR scale taking effect in the first cycle of a data slot (not seen) and in
       the cycle before (seen). CTRL written in a data slot to clear adapt and change mu (the
       block keeps its own). The mode written to 8PSK and back between two data slots (no
       change, reference kept). CTRL.enable cleared after a data slot: ``s_ready`` low at
       PREADY, no beat taken until 2,600 cycles after the data slot's start, the block's error slot, soft beats, count and
       update still come, and the two waiting blocks follow when the lane is enabled again.
       Every soft beat and all coefficients against the model.
     - ``mode_change``
     - passes
   * - ``collide_count``
     - OQPSK, adaptation off. A corrupted header counted in the cycle of a STATUS read (read
       before), in the cycle before one (read after) and in the cycle of a STATUS write (count
       1). BLOCKS read in the cycle in which a block is counted (before) and in the cycle after
       (after), and written in that cycle (refused, block counted). With ``m_ready`` held low,
       a block waiting for its credit stays with 47 free words for 1,536 cycles and is counted
       within 800 cycles of the 48th.
     - ``framing``
     - passes
   * - ``collide_apb``
     - No traffic. Transfers back to back (8 cycles each, the read returns the write),
       addresses with ``paddr[1:0]`` set, bits outside the fields, both edges of each gap in
       the map and the read-only registers (PSLVERR, 8 cycles, PRDATA 0, no effect), a STATUS
       write (no PSLVERR), a write met by ``rst_n`` in its access phase (PSLVERR within four
       ``pclk`` edges of the fall, no effect) and accesses with the lane half in reset (2
       cycles).
     - ``coef_apb``, second
     - passes

The four phases add about 0.5 s of CPU time to their runs, and they are part of the sign-off
bench with them.

Running
~~~~~~~

``tb/run_bench.sh`` checks that ``tests/cases/bench`` is what ``model/vectors.py`` makes now,
builds the bench with the RTL, the macros' simulation models and the kit's cell models, runs
every run and prints each run's verdict, CPU time and figures. ``tb/run_bench.sh NAME``
runs one. ``+error_limit=N`` lets a run go on past eight errors, and ``+verbose`` prints each
block's timing.

Clock gate unit bench
~~~~~~~~~~~~~~~~~~~~~

The ports show nothing of whether a clock gate closes, so ``tests/unit/run_gates.sh`` checks
every gate from inside the lane. It runs two copies of ``demod_lane`` from one stimulus: the
lane as built, and a copy whose test enable is forced to 1, so that every gate is open. The
stimulus is six saturated OQPSK blocks of the ``workload`` vectors with a 2,500-cycle output
stall, an APB read and write of a coefficient with the lane idle, four paced 8PSK blocks with
coefficient reads during traffic, and an ``rst_n`` reset followed by a new segment (16,116 lane
cycles). In every cycle the bench checks:

* each engine gate open exactly in its enable span (Clock-gate enables), in reset and the cycle
  after it, and the update gate also one cycle after ``coef_busy``
* each FIFO word gate open exactly in the cycles that write its word, against the bench's own
  write pointer, and each word holding what was written
* each port gate open exactly when its chip select is asserted in this or the previous cycle,
  or in reset and the cycle after, and no macro port selected behind a stopped clock
* the pins, the forward transform's input, every valid element of the transforms, the per-bin
  stage, the update and the carrier, every FIFO write and word, and the contents of
  ``u_intake_buf``, ``u_spec``, ``u_sym`` and (outside APB accesses) ``u_coef``, equal in both
  copies

Every gate must be seen both open and closed. The script also runs four broken expectations
(``+break=1`` to ``4``), each of which must fail. The bench fails on the derotator-gate mutant
below, on a port gate without its select term and on a word gate opened by its neighbour's
write (each tried once on a copy of the RTL).

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

Four units hold concurrent assertions of rules that this specification gives, and release
1.8's top holds a fifth. They act in every run of the top-level bench and of each unit bench
that holds the unit, and a failed one fails the run. Synthesis leaves them out: the netlist of
release 1.2 is the same file as release 1.1's (sha256 73edead1...), and the flow's equivalence
job proves it equal to the RTL with the assertions. Synthesis, Verilator, the four-state
simulator (on the FIFO unit bench) and the sign-off's reader take them with no guard. Each
waits for one sampled cycle, since its history starts empty, and is off with the test enable.
All but the fifth are also off in reset, so that a random start state before the reset has
acted is not judged. From release 1.8 the port gate rules also wait until the lane reset has
been low once, because ``resets_min`` runs six cycles from a random state with the resets high,
and the lane reset then acts only at an edge; one such start failed ``a_edge_when_selected`` on
``u_coef``'s port gate. The fifth judges the reset's own assertion, so it is on in reset, and
from any start state the lane's registers change only at edges.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Assertion
     - Rule (section)
   * - ``lane_seq``
     - ``a_enables_fall_after_reset``
     - Every engine enable is off in the first cycle after reset unless a slot starts, the
       update's also while ``coef_busy`` was high (Clock-gate enables)
   * - ``soft_fifo``
     - ``a_free_within_depth``
     - ``fifo_free`` never exceeds the depth of 64 words (Soft-decision FIFO)
   * - ``sram_256x32``, ``sram_512x32``, each gated port
     - ``a_edge_when_selected``
     - The macro's clock passes an edge in each cycle that selects the port and in the cycle
       after (Clock structure)
   * -
     - ``a_no_edge_when_idle``
     - It passes none in an idle cycle that follows an idle cycle, with reset and the test
       enable off (Clock structure)
   * -
     - ``a_idle_in_reset``
     - The port is not selected at an edge that finds the lane reset asserted (Resets)
   * - ``demod_lane``, release 1.8
     - ``a_coef_inputs_steady``
     - No input of ``u_coef`` moves between a falling edge of ``clk_lane`` and the next rising
       edge, in reset too (Resets). Off with the test enable only

The two port gate rules are sampled at the falling edge of the port's clock, where the gated
clock shows whether the edge before it passed. They are stated from the chip select, the reset
and the gated clock, not from the gate's enable.

Mutants
~~~~~~~

Sign-off's mutant check, run on these twelve runs, catches 25 of the 30 mutants drawn over all
modules (2 more proved equivalent) and 18 of the 20 drawn in control logic, against bars of 26
and 14 (``make test``, whose function step runs the check). The first count is under its bar,
so the check is open and listed in ``signoff/pending``. The check simulates each mutant on the
design as Yosys reads it, flattened and without the RTL's assertions, so the assertions above
do not act in its runs. With them in the RTL it drew the same 50 mutants at the same places and
gave the same verdicts as on release 1.1, line numbers aside.

``make mutant-bench`` (``tb/mutant_proofs/bench_mutants.sh``) stands in for those runs. It
applies each of four survivors as a patch to a copy of the sources, runs the twelve top-level
runs on the copy, and fails unless the named assertion reports the fault. All four are
reported. Mutant 99 is caught by ``reset_lane``, whose reset falls in a cycle in which the
intake reads its buffer. The intake unit bench, whose last step resets the lane twice in
mid-read, catches it as well. The script was seen to fail on a copy whose ``soft_fifo`` had no
assertion.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Mutant (patch)
     - Runs failed
     - First report
   * - 1, ``lane_seq``: ``start_err`` inverted in the reload of the derotator's enable counter
       (``lane_seq_derot_enable``)
     - 12 of 12
     - ``u_lane_seq.a_enables_fall_after_reset: engine clock enabled in the first cycle after
       reset without a slot start``
   * - 24, ``soft_fifo``: read pointer Gray bit 1 inverted in the third stage of its synchroniser
       (``soft_fifo_rd_sync_stage``)
     - 12 of 12
     - ``u_soft_fifo.a_free_within_depth: 67 words free, more than the depth of 64``
   * - 25, ``u_sym``: ``selected`` inverted in port 0's gate enable (``u_sym_port0_select``)
     - 11 of 12
     - ``u_sym.g_gate0.a_no_edge_when_idle: clk0 edge at the macro after two idle cycles``
   * - 99 (control), ``intake``: ``ib1_csb`` without reset (``intake_read_select_reset``)
     - 1 of 12 (``reset_lane``)
     - ``u_intake_buf.g_gate1.a_idle_in_reset: port 1 selected at an edge in reset``

Counting these, the benches catch 28 of 30 over all modules and 19 of 20 in control logic. On
release 1.2 the ``test_mode`` run does not fail on mutant 25, because the test enable holds every
gate open. On release 1.3's patched copy (``make eco1-mutant-bench``, the same four patches) the
gates act in that run, and all twelve runs report mutant 25; mutants 1 and 24 are reported by
twelve runs and mutant 99 by ``reset_lane``, as on release 1.2.

.. list-table:: The 30 mutants over all modules, as the sign-off draws them
   :header-rows: 1
   :widths: 6 62 32

   * - No.
     - Change
     - Verdict
   * - 0
     - ``rtl/soft_fifo.sv:92: u_soft_fifo.fifo_free[5] stuck at 0``
     - caught (workload)
   * - 1
     - ``rtl/lane_seq.sv:281: u_lane_seq.start_err inverted in 'start_err && CW'(DS_SPAN) > cnt_derot_d', in the logic of u_lane_seq.cnt_derot_next``
     - survived; assertion in every run
   * - 2
     - ``rtl/cordic_atan2.sv:107: u_carrier.u_s_angle.x1[2] stuck at 1 in 'x1 + y1_shift', in the logic of u_carrier.u_s_angle.x2``
     - caught (full_scale)
   * - 3
     - ``rtl/carrier.sv:336: u_carrier.t_angle[2] inverted in 't_angle[17:2] - {phi_hat[14:0], 1'b0}', in the logic of u_carrier.stagger``
     - survived; proved equal
   * - 4
     - ``rtl/carrier_facc.sv:93: bit 16 of 'acc_im >>> acc_shift' inverted in '(acc_im >>> acc_shift) + term_im', in the logic of u_carrier.u_s_sum.acc_im``
     - caught (reset_apb)
   * - 5
     - ``rtl/intake.sv:87: the value after 'if (hdr_marker | hdr_plain) begin' stuck at 0 in 'if (hdr_marker) begin', in the logic of u_intake.in_block_next``
     - caught (reset_apb)
   * - 6
     - ``rtl/derot_slice.sv:322: 'as_on && as_j[0] == !mode_q' stuck at 0 in 'as_on && as_j[0] == !mode_q && as_j[1]', in the logic of u_derot_slice.fifo_wr``
     - caught (reset_apb)
   * - 7
     - ``rtl/perbin.sv:180: u_perbin.spec0_csb inverted``
     - caught (workload)
   * - 8
     - ``rtl/clock_gate.sv:11: u_coef.g_gate0.u_gate.test_enable inverted at pin SCE of u_soft_fifo.g_word[29].u_gate.u_cell``
     - proved equivalent by the check, not counted
   * - 9
     - ``rtl/fft_bf.sv:51: bit 9 of '(IQ_W+1)'(u) - (IQ_W+1)'(v)' stuck at 0 as the condition of 't[IQ_W] ? MINV : MAXV', in the logic of u_fft_fwd.u_s2.u_bf.dif_re``
     - caught (oqpsk_phase)
   * - 10
     - ``rtl/carrier_square.sv:50: bit 2 of the value after 'shift = 3'd2;' stuck at 1 in 'shift = 3'd1;', in the logic of u_carrier.u_square1.shift``
     - caught (reset_apb)
   * - 11
     - ``rtl/coef_update.sv:217: bit 0 of a constant inverted in 'state == PEND', in the logic of u_coef_update.take``
     - caught (coef_apb)
   * - 12
     - ``rtl/cmul.sv:75: bit 2 of a constant inverted in 'rnd_im < OMIN', in the logic of u_perbin.u_coef_mul.p_im``
     - caught (full_scale)
   * - 13
     - ``rtl/fft_sdf_sram.sv:89: u_fft_inv.u_s64.rptr[0] inverted``
     - caught (reset_apb)
   * - 14
     - ``rtl/sincos_rom.sv:1056: u_derot_slice.u_sincos.cos_q[0] inverted``
     - caught (reset_apb)
   * - 15
     - ``rtl/demod_lane.sv:228: u_derot_slice.sym0_addr_der[3] stuck at 0 in 'sym0_addr_car | sym0_addr_der', in the logic of sym0_addr``
     - caught (workload)
   * - 16
     - ``rtl/fft_sdf_flop.sv:76: bit 3 of 'line_re[i-1]' stuck at 0, in the logic of u_fft_inv.u_s32.line_re``
     - caught (reset_apb)
   * - 17
     - ``rtl/fft_tags.sv:46: u_fft_fwd.u_tags.done_kind[0] stuck at 0``
     - caught (reset_apb)
   * - 18
     - ``rtl/reset_sync.sv:11: u_clk_rst.u_rsync_apb.stage[0] stuck at 1``
     - caught (reset_apb)
   * - 19
     - ``rtl/sram_512x32.sv:86: u_intake_buf.csb1 stuck at 1 in '~csb1', in the logic of u_intake_buf.g_gate1.u_gate.enable``
     - caught (reset_apb)
   * - 20
     - ``rtl/fft_twiddle_rom.sv:175: bit 10 of '-signed'({1'b0, base_cos})' stuck at 0 in '2'd2: begin', in the logic of u_fft_inv.u_t1.u_rom.sin_q``
     - proved equivalent by the check, not counted
   * - 21
     - ``rtl/apb_if.sv:87: 'refuse | arrived | lost' stuck at 0, in the logic of u_apb_if.pready``
     - caught (reset_apb)
   * - 22
     - ``rtl/lane_regs.sv:120: the case match for 'if (is_coef) begin' inverted, in the logic of u_lane_regs.state``
     - caught (reset_apb)
   * - 23
     - ``rtl/fft_twiddle.sv:36: bit 0 of a constant inverted in 'ahead + CW'(1)', in the logic of u_fft_inv.u_t2.ahead``
     - caught (reset_apb)
   * - 24
     - ``rtl/sync_bit.sv:14: u_soft_fifo.g_ptr_sync[1].u_rd.stage[2] inverted``
     - survived; assertion in every run
   * - 25
     - ``rtl/sram_256x32.sv:49: u_sym.g_gate0.selected inverted in '~csb0 | selected', in the logic of u_sym.g_gate0.u_gate.enable``
     - survived; assertion in 11 runs
   * - 26
     - ``rtl/fft_inv.sv:85: u_fft_inv.y_valid stuck at 1 in 'y_valid & y_first', in the logic of u_fft_inv.u_s1.sync``
     - survived; redundant
   * - 27
     - ``rtl/fft_fwd.sv:85: u_fft_fwd.u_s1.sync inverted``
     - caught (reset_apb)
   * - 28
     - ``rtl/clk_rst.sv:39: u_clk_rst.scan_en inverted in 'test_mode | scan_en', in the logic of u_coef.g_gate0.u_gate.test_enable``
     - caught (coef_apb)
   * - 29
     - ``rtl/clock_mux.sv:10: u_clk_rst.u_mux_fec.clk_test inverted at pin A1 of u_clk_rst.u_mux_lane.u_cell``
     - caught (test_mode)
   * - 30
     - ``rtl/soft_fifo.sv:136: u_soft_fifo.g_word[14].word[15] stuck at 0 in 'word <= fifo_wdata;', in the logic of u_soft_fifo.g_word[14].word``
     - caught (test_mode)
   * - 31
     - ``rtl/carrier_facc.sv:42: u_carrier.u_s_sum.emin[5] stuck at 1 in 'emin - emin_next', in the logic of u_carrier.u_s_sum.acc_gap``
     - caught (reset_apb)

The three that remain change no output. Mutant 3 moves ``stagger`` within a pair 2k, 2k + 1,
whose two top bits alone are used, and is proved equal below. Mutant 26 is redundant, since
``y_first`` is set only with ``y_valid``. Mutant 95 in control logic raises the credit request
earlier, but no slot decision reads the grant before D_n + 511 and the room test only grows
between grants, so the grant is taken in the same cycle.

Five ways to the bar have been tried. The gate unit bench catches mutants 1 and 25 but is not a
bench of the top. The equivalence proofs below settle mutant 3 and leave the others without an
answer. The sign-off run again with ``patience = 10`` in place of 3 (``--only
lock,design,mutants`` on bf514d4) gave the same 25 of 30, since the check's own proofs keep
their CPU limits of 17 to 20 s. The assertions above catch mutants 1, 24 and 25 in every
top-level run but are not in the sign-off's mutant runs. A stricter macro model, which failed
a read on port 1 while port 0's stopped clock held a write, was tried on the sign-off's mutant
bench for mutant 25 and found nothing, because no run reads ``u_sym`` in such a cycle. A model
that failed every stopped clock holding a write would fail the transform delay lines, whose
clocks stop with their engine while they write, so no model rule was kept.

Each survivor is also written as a patch to the RTL in ``tb/mutant_proofs/``, and
``make -f tb/mutant_proofs/Makefile`` synthesizes each patched copy and runs the equivalence
checker twice on its netlist: against the copy's own RTL, which shows that the netlist is the
mutant, and against the unchanged RTL. The second job compares every port and every macro pin,
with registers free to differ inside, ``scan_en`` held at 0 as in the project's own proof, and
no reset assumed, so that it holds from any start state. A proof that needs more is marked in
the table. A control, the bench-caught mutant with PREADY stuck at 0 in ``apb_if``
(``caught_apb_pready``), must be found different, or the make file fails, and it is.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant (patch)
     - Outcome
     - Reason
   * - ``lane_seq``: ``start_err`` inverted in the reload of the derotator's clock-enable
       counter (``lane_seq_derot_enable``)
     - Caught by an assertion and the gate unit bench
     - The counter is reloaded in every cycle without an error-slot start, so ``gclk_derot``
       never stops. The gate unit bench fails on it from the first cycle after reset
       (``u_clk_rst.u_gate_derot open outside its enable span``), and every top-level run
       fails on ``a_enables_fall_after_reset``; no port shows it.
       ``test_mode``, with every gate open, is exact as well. The mutant runs ``u_sym``'s
       ``clk0`` while the macro is idle, so it is not equal at the macro pins either; the
       equivalence checker, with both resets named and the registers that no reset sets chosen
       after the reset, found no answer in 600 s.
   * - ``carrier``: ``t_angle[2]`` inverted in ``stagger`` (``carrier_stagger_bit``)
     - Proved
     - Equal at every port and macro pin from any start state. The subtrahend ``2 phi_hat`` is
       even, so the bit moves ``stagger`` within a pair 2k, 2k + 1 and never changes its two
       top bits, the only ones used.
   * - ``clk_rst``: ``scan_en`` stuck at 0 in the carrier gate's test enable
       (``clk_rst_carrier_test_enable``)
     - Proved
     - A survivor of release 1.0, kept with its proof; the gated RTL's draw does not take it.
       Equal with ``scan_en`` held at 0 (``func`` and capture), and in a second job with
       ``scan_en`` and ``test_mode`` held at 1 (``shift``). The mutant differs only with
       ``scan_en`` = 1 and ``test_mode`` = 0, which is no mode of the interface.
   * - ``sram_256x32`` in ``u_sym``: ``selected`` inverted in port 0's gate enable
       ``~csb0 | selected`` (``u_sym_port0_select``)
     - Caught by an assertion and the gate unit bench
     - The gate opens in idle cycles that follow an idle cycle and stays shut in the cycle after
       an access, so the macro's clock misses the edge that registers the chip select off. Only
       ``u_sym``'s ``clk0`` differs, while the port is not selected: the macro model, which acts
       only on selected edges, gives every read as before, and no port shows it. The gate unit
       bench fails on it, and so do eleven top-level runs, on the port gate rules of the
       wrapper. The patch is used only by ``make mutant-bench``. The sign-off sets aside a
       mutant that changes only a RAM's pins while idle, but its analysis did not finish on
       this design.
   * - ``fft_inv``: ``y_valid`` stuck at 1 in ``sync = y_valid & y_first``
       (``fft_inv_sync_valid``)
     - Miss
     - ``y_first`` is set only together with ``y_valid``: ``fft_tags`` raises its first and
       valid outputs in the same cycle, and the per-bin stage delays both by the same
       registers, so ``y_first`` alone equals the product in every state reached from reset.
       The sign-off's prover, which starts from zeros, did not decide it within its time: the
       invariant runs through the forward transform's tags and the per-bin pipeline. The
       equivalence checker, set as for the FIFO mutant, found no answer in 600 s.
   * - ``soft_fifo``: read pointer Gray bit 1 inverted in the third stage of its synchroniser
       to the write side (``soft_fifo_rd_sync_stage``)
     - Caught by an assertion
     - The write side sees the read pointer XOR 3 from the first ``clk_lane`` edge after reset,
       which moves ``fifo_free`` by +3, +1, -1 or -3 as the true read pointer is 0 to 3 modulo
       4 (67 with the FIFO empty). Every block writes 48 words, and a block's credit is
       requested only after the last word of the block before it, so the write pointer counts
       a multiple of 4 at every credit decision. The free count then crosses 48 at the same
       read as without the fault, and ``full`` never rises with a word free, so no port shows
       it, but ``a_free_within_depth`` fails in every top-level run. The equivalence
       checker, with both resets named and the registers that no reset sets chosen after the
       reset, found no answer in 600 s.
   * - ``lane_seq`` (control): the credit request raised from the data slot's start
       (``lane_seq_credit_request``)
     - Miss
     - The grant comes earlier, but no slot decision reads it before D_n + 511, and
       ``fifo_free`` less the words outstanding only grows between grants, so the credit is held
       at D_n + 511 exactly when the RTL grants it there. The equivalence checker, set as for
       the FIFO mutant, found no answer in 600 s.
   * - ``intake`` (control): ``ib1_csb`` without reset (``intake_read_select_reset``)
     - Caught by an assertion in ``reset_lane`` and the intake unit bench
     - Without its reset ``ib1_csb`` becomes 1 at the first ``clk_lane`` edge in reset, since
       no read is issued then, and from there on the mutant equals the RTL. Before that edge
       ``u_intake_buf``'s ``csb1`` may still be low, and the equivalence checker, with both
       resets named, finds the difference at that pin. No port shows it, because the read's
       data is dropped by ``rd_v1`` and ``rd_v2``, which are reset. A reset in mid-read
       leaves ``csb1`` low at the first edge in reset, which ``a_idle_in_reset`` reports in
       ``reset_lane`` and in the intake unit bench.

The proof outcomes in the table are those of ``make -f tb/mutant_proofs/Makefile`` and ``open``
on the RTL of bf514d4 (four threads a job), and the assertions' those of ``make mutant-bench``. ``make -f tb/mutant_proofs/Makefile open`` tries the open
mutants again. The ``stalls`` run takes
the FIFO to the credit's edge, 47 and 48 free words, the reset sweeps of ``resets_min`` cut the
FIFO crossing in every cycle, and ``test_mode`` runs the lane with every clock gate open (release
1.2). None of
them shows these faults.

Release 1.3: mutants and equivalence to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.3's patched RTL the sign-off's mutant check (its release run, ``runs/release-06.rst``)
catches 26 of 30 over all modules and 19 of 20 in control logic, and passes. 47 of the 52
mutants of release 1.2's draw are the same changes in the patched draw. Mutant 8, the test
enable inverted at one FIFO word gate, was proved equivalent on release 1.2 and is caught on the
patched RTL, where the gate is the word's only enable; mutants 25 and 99 are set aside by the
check's own analysis there (changes to an idle RAM's pins alone); 1, 3, 24, 26 and 95 survive for
the reasons above.

``make -f tb/equiv_eco1/Makefile`` proves the ECO's synthesized netlist equal to release 1.2's RTL
in ``func`` at every port and macro pin, in two steps: release 1.2's soft FIFO RTL against a
netlist of the patched FIFO alone (33 s), then release 1.2's RTL with the patched FIFO in its
place against the ECO's netlist (19 s), with the kit's clock gates standing for their enables.
The whole design against release 1.2's RTL in one job stopped undecided at its hour's budget with
no difference found, which is why the FIFO is a step of its own. A control job holds the same
netlist against release 1.0's RTL and ends in a difference at exactly the seven gated macro
clock pins.

Equivalence to release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power recovery changes no port, and ``make -f tb/equiv_v10/Makefile`` proves it against the
RTL of release 1.0's frozen commit (9e23db1, taken from git) with the equivalence checker, in
``func`` (``scan_en`` and ``test_mode`` held at 0, ``scan_out`` taken off both designs), with the
registers free inside and the golden's power-up state chosen as it serves. The whole-design
golden is release 1.0's RTL with this RTL's soft FIFO in place of its own, its test enable tied
to 0 as it is in ``func``, so that the FIFO's word registers, renamed when each word took a gate
of its own, pair by name; against release 1.0's FIFO unchanged, the same job ended without an
answer after 2,098 s, its budget spent. The FIFO's two unit proofs carry the step between the two FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Job
     - Claim
     - Outcome (4 threads)
   * - ``design``
     - The synthesized netlist differs from the golden at the seven gated macro clock pins and
       nowhere else that the checker reached
     - Differs at exactly ``u_intake_buf`` ``clk0`` and ``clk1``, ``u_spec`` ``clk0`` and
       ``clk1``, ``u_sym`` ``clk0`` and ``clk1``, ``u_coef`` ``clk0`` (66 s)
   * - ``pins``
     - A copy of the netlist with those seven pins moved back to their gates' clocks equals the
       golden at every port and macro pin, a library clock gate standing for the enable of its
       flops
     - Equivalent (21 s)
   * - ``fifo``
     - The synthesized soft FIFO equals release 1.0's FIFO behind the new ports, its test enable
       held at 0
     - Equivalent (23 s)
   * - ``fifo_rtl``
     - The synthesized soft FIFO equals its own RTL, its test enable held at 0
     - Equivalent (1 s)
   * - ``fifo_control``
     - A FIFO whose word gates all open on every write differs from release 1.0's (the proofs
       can fail)
     - Not equivalent (10 s)

The ``design`` job stops at its first differences, so it shows where the netlist differs, not
that it differs nowhere else; the ``pins`` job carries that claim. Glitches on clocks and
resets are not looked for (``control_rule: off``, as with several clocks the checker requires),
and the gates' own timing is the sign-off's. The outcomes are those of the run on commit
bf514d4's RTL.
