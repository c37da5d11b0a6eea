Design review
=============

The plan was reviewed before the RTL was written, by reading the requirements and the plan
and working concrete cases through it. Nothing was run in the review itself. Findings DR-1 to
DR-11 came from the first round on the architecture. Findings SR-1 to SR-5 came from a second
round on the same plan, after the first round's fixes. LR-1 came from the first simulations,
FR-1 to FR-5 from a review of the floorplan change that closed DR-10 and DR-11, and FR-6 to
FR-10 from a review of the clock gates of release 1.1 and from their unit bench. ER-1 to ER-10
came from the reviews of the two ECOs, CR-1 to CR-10 from the review of the compact
derivative, GR-1 to GR-13 from the review of the 85 MHz grade, E3R-1 to E3R-12 from the
review of ECO 3, and RR-1 to RR-12 from the review of the respin. Each row gives the failing case, its
severity, the fix as built and the bench run or flow result that shows it closed. The runs are
those of the top-level testbench (see the test plan in the specification) unless a flow stage
is named.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-1
     - OQPSK at a carrier phase of 90 degrees. Forming the fourth power from I at sample 2i
       and Q at 2i+1 before derotation keeps the transition values, so the estimate carries
       no 4 phi term.
     - Serious
     - The fourth power is taken over all 192 full complex samples. Both samples are
       derotated, then I is taken from 2i and Q from 2i+1. The error is stored unrotated and
       rotated back on its way into the error slot.
     - Run ``oqpsk_phase`` (90 and 135 degrees, bit-exact with the model).
   * - DR-2
     - tau of one sample or more. The gradient conj(X) E lacks the ramp R(k) and diverges
       where cos(2 pi k' tau / 256) < 0.
     - Serious
     - ``u_spec`` stores Z = X R, and the update uses conj(Z) E.
     - Runs ``8psk_tau`` and ``tau_range`` (tau of several samples, both signs).
   * - DR-3
     - Saturated input. Three complete blocks queue in the intake buffer, and the fourth
       block's first soft decision comes about 2,490 cycles after its last sample.
     - Serious
     - ``intake`` holds ``s_ready`` low on a block's last beat until the previous data slot
       has ended.
     - Run ``workload``: ``FIGURE llr_latency_cycles``.
   * - DR-4
     - The critical loop's budget had no step for sine and cosine of phi, and the fallback
       gained nothing.
     - Serious
     - A stage budget that sums to 66 cycles with a 6-cycle reserve. The loop as built is
       counted in the specification.
     - Run ``workload``: ``FIGURE block_interval_cycles`` at 512 or under.
   * - DR-5
     - ``rst_n`` alone after a CTRL write replays the write. ``presetn`` during a write
       gives a phantom access and an early PREADY.
     - Serious
     - Each half of the handshake is reset by both resets (see SR-5 for the form as built).
       While the lane half is in reset, accesses complete at once with PSLVERR.
     - Runs ``reset_lane`` and ``reset_apb``.
   * - DR-6
     - ``rst_n`` at beat 60 of a block. Beat 61 is then taken as a header and every later
       block is 60 beats off.
     - Serious
     - A framing error drops the block and clears the unwrap reference. After reset or a
       framing error the intake discards beats until a segment-start header.
     - Run ``framing``.
   * - DR-7
     - An APB write to a coefficient between the update's read and write-back of that bin
       is lost, though PREADY reports success.
     - Serious
     - The write waits while its address is read on port 1 or is inside the update
       pipeline, so it lands after that bin's update.
     - Run ``coef_apb`` and the ``coef_update`` unit test.
   * - DR-8
     - Seeding the coefficients with the lane disabled hangs, because the update engine's
       clock is gated off outside slots.
     - Serious
     - That clock is on whenever an APB coefficient access is pending.
     - Run ``coef_apb`` (seeding with the engines idle).
   * - DR-9
     - Macro pins on all four edges, under met1-met4 obstruction, with a macro flush with
       the core edge or another macro.
     - Serious
     - Channels of at least 40 um on every side of every macro.
     - Placed floorplan and global route without overflow in the channels (place-06), and a
       routed layout with no router violation (release runs of f4ac451 and e2daf7a).
   * - DR-10
     - A ``clk_lane`` sink 4.5 mm from the pin gives 3.63 ns of insertion against 3.5 ns.
     - Serious
     - Macro rows packed from the south and lane logic kept south of 2.15 mm. The first
       layouts with the pin at the south-west corner reached 3.58 ns and 0.68 ns, so the
       floorplan was changed further (FR-1 to FR-5): the ``clk_lane`` pin stands level with
       the middle of the lane's logic at 760 um, the root mux takes the pin's wire directly,
       the return path has a logic band between the macro columns, and an engine gate with
       many or widely spread sinks is copied.
     - The clock report script on the release layout: 3.321 ns and 0.423 ns at ss, 1.894 and
       0.279 at tt, 1.323 and 0.239 at ff.
   * - DR-11
     - Insertion and skew of ``scan_clk`` were undefined over three trees.
     - Serious
     - Limits per tree in both modes, from the pin that drives the tree. ``scan_clk`` enters
       within 0.3 mm of the lane's root mux.
     - The clock report script in ``shift`` on the release layout: lane tree 3.424 ns and
       0.423 ns at ss, ``clk_fec`` 2.695 and 0.046, ``pclk`` 2.495 and 0.123.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - SR-1
     - OQPSK, first block of a segment, carrier phase 90 degrees. The fourth power cannot
       tell phi from phi + 90 degrees, and with no unwrap reference every symbol is sampled
       half a symbol off for the whole segment.
     - Serious
     - At a block without an unwrap reference, OQPSK chooses between phi and phi + 90
       degrees with the stagger statistic T, the sum of (-1)^j y_j^2, whose angle is twice
       the carrier phase modulo 180 degrees. Only a 180-degree ambiguity remains.
     - Run ``oqpsk_phase``, model tests.
   * - SR-2
     - FIFO empty, ``m_ready`` low, input saturated. Block 1 is started without its own
       FIFO credit and loses 32 soft beats at derotation. A segment's last block has no
       successor to take its credit.
     - Serious
     - From D_n + 512, block n takes its own 48-word credit whether or not block n+1
       exists. Data slot n+1 and error slot n wait for it.
     - Run ``stalls`` and the ``lane_seq`` unit test.
   * - SR-3
     - After a reset in mid-segment, a sample beat whose second sample is I = 1, Q = 0 reads
       as a segment-start header, about one beat in 6,400.
     - Serious
     - A segment-start header carries -128 (0x80) in [31:24]. Samples are limited to -127,
       so no sample beat can match. While discarding, the intake accepts only that marker.
     - Run ``framing`` and the ``intake`` unit test.
   * - SR-4
     - The matched-filter seed centred on tap 0, with tau = -8 samples, wraps the last four
       symbols round the block.
     - Serious
     - The seed carries a delay of 32 samples, and the specification limits tau so that the
       shifted response stays inside taps 0 to 64.
     - Run ``tau_range`` at both ends of the range.
   * - SR-5
     - ``rst_n`` alone falls 1 ns before a ``pclk`` edge. Clearing the ``pclk`` half
       asynchronously moves PREADY and PSLVERR inside the bridge's setup window.
     - Serious
     - Each half is cleared asynchronously only by its own reset. The other reset arrives as
       a synchronised level that clears synchronously, and the toggle synchronisers are two
       stages longer than the reset-level ones, so the reset always arrives first.
     - Runs ``reset_lane``, ``reset_apb`` and ``resets_min``, and the APB unit test.

Third round
-----------

This finding came from the first simulations of the whole lane, against the schedule of the
first and second rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - LR-1
     - The first block after an idle lane, and blocks under paced input, wait up to 513 cycles
       for an even slot of the free-running grid. Run ``mode_change`` measured 1,193 cycles from
       a block's last beat to its first soft beat, and 513 + 827 = 1,340 was possible, against
       1,100. With the grid restarted at an idle lane, a block complete between D_n + 512 and
       D_n + 767 still took the slot due to error slot n and moved it by 256 cycles, and block n
       reached 1,339 cycles between segments and under paced input at most intervals from 536
       to 1,000 cycles.
     - Serious
     - Once 525 cycles have passed since the last slot start, which the transforms allow, a
       data slot starts in any cycle and the grid runs from it. Data and error slots take any
       slot of the grid. The intake's rule 3 is widened: besides waiting for the previous data
       slot to end, a block's last beat is not taken from D_n + 511 until error slot n has
       started, on a registered ``hold_last`` from ``lane_seq``. While the FIFO drains and
       CTRL.enable stays 1, no error slot moves, a block starts within 257 cycles of its last
       beat, and every block is within 257 + 827 = 1,084 cycles. The saturated input is
       unchanged (512-cycle interval, 1,083 cycles).
     - The ``lane_seq`` unit test (``hold_last`` against its model in every cycle, the sweep of
       last-beat times with the hold obeyed and ignored, blocks paced at every even interval
       from 130 to 1,500 cycles, at most 1,084) and the ``intake`` unit test. Runs ``workload``
       (512, 1,089 at the port) and ``mode_change`` (1,089).

Floorplan change
----------------

After the first full layout missed the lane tree's limits, the floorplan was changed: pins
packed from 760 um with ``clk_lane`` level with the middle of the lane's logic, ``scan_clk`` in
the test group beside it, a 200 um logic band between the macro columns, the outline north of
2,147 um left empty, and engine gates copied by sink count and spread. The change was reviewed
by reading the specification, the scripts and the placed and routed database, before it was
adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - FR-1
     - The trial reviewed still missed the lane tree's limits at clock tree synthesis (3.52 to
       3.59 ns, skew 0.71 ns), and its branches ended 0.35 ns apart before any leaf skew.
     - Serious
     - Branch balancing with a finer delay step (``clkbuf_2``), gates copied by the spread of
       their sinks as well as their count, and the slew repaired in the ECO.
     - The clock report script on the release layout in both modes at ss, tt and ff (DR-10,
       DR-11), and the sign-off's slack and electrical checks.
   * - FR-2
     - The ``clk_lane`` pin leaves the south-west corner (now at 760 um), ``scan_clk`` leaves the
       north end (now at 1,257 um), and the APB and ``pclk`` logic lies beside row C, against
       what the plan and the specification said.
     - Serious
     - The specification gives the new positions (Floorplan, Pins). The spine taps the pins in
       the same order from the south, and their positions along the edge were always free. The
       pin file and the committed LEF give each pin's position.
     - The floorplan check in CI (pin order and edge), and the sign-off's rebuilt check of the
       pin file and LEF.
   * - FR-3
     - ``scan_clk`` stood first in the test group, which breaks the order of the test group in
       the pin table, and the floorplan check had been changed to that order.
     - Minor
     - The test group is ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``,
       in the table's order. ``scan_clk`` still enters 206 um from the lane mux, without a
       trunk.
     - The floorplan check in CI, which fails on the earlier order.
   * - FR-4
     - The proposal counted 190 pins and a 610 um pin window. There are 189 pins, from 759.9 to
       1,343.3 um.
     - Minor
     - Figures corrected in the specification.
     - The pin file.
   * - FR-5
     - The sample and soft output registers are up to 481 um and 436 um from their pins.
     - Minor
     - None. The soft output keeps +0.47 ns of setup at ss in func and +0.37 ns of hold at ff in
       shift in the reviewed trial, and the sign-off's slack check passes in both modes.
     - The sign-off's slack check on the release layout.

The review found no fault in the area (36% of the free area south of 2,147 um, at most 51% in
the west strip beside row A), pin access and routing (no overflowed gcell edge, no router or
antenna violation), hold (buffers 1.6% of cell area), the copied gates (sign-off's equivalence
of the final netlist passes with them) or IR drop (0.07% per rail).

Clock gates of release 1.1
--------------------------

The reviewer read the specification, the RTL change (a gate per soft FIFO word and per idle
SRAM port) and the change to the clock tree script, and worked cases through them with the
kit's timing tables and one clock tree trial. FR-9 and FR-10 came from the gate unit bench
(``tests/unit/run_gates.sh``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - FR-6
     - In the reviewed trial a word's clock passed a buffer (0.36 ns at ss) and its gate driving
       32 flops (0.57 ns), against 0.54 ns for a hub and a leaf elsewhere, and the lane tree
       ended at 3.76 to 3.95 ns with placement estimates, over 3.5 ns.
     - Serious
     - The word and port gates hang directly on the nets that drive the hubs, stand-ins are
       split by spread as gates are, and each branch takes one express level (run cts-05).
     - The clock report script on the routed layout of release 1.1: 3.219 ns and 0.467 ns in
       ``func``, 3.381 ns and 0.467 ns in ``shift`` at ss (run cts-05).
   * - FR-7
     - The specification said the half-cycle read path was unchanged. A gated port's capture
       register now hangs on an ordinary leaf, apart from the macro's clock.
     - Minor
     - The specification gives the difference (up to 0.27 ns at ss, either order) and the
       setup slack that is left (4.1 ns or more).
     - Timing reports of the gated ports' read data on the routed layout; the sign-off's
       slack check.
   * - FR-8
     - Nothing at the ports shows whether a gate ever closes. An enable tied to 1, or the test
       enable tied to 1 in ``func``, passes every top-level run.
     - Minor
     - A unit bench checks each gate open and closed cycle by cycle against the
       specification's table, and compares every stream and memory with a copy whose gates
       are all open. The seven select registers of the port gates are not observable through
       scan while ``test_mode`` holds the gates open, and are listed as untestable there.
     - ``tests/unit/run_gates.sh``; it fails on a port gate without its select term, on a
       word gate opened by its neighbour's write and on the derotator-gate mutant.
   * - FR-9
     - Reset did not open a port gate, so a macro port kept the access it powered up with
       until its first access, which could leave a write enabled against the other port's
       reads.
     - Serious
     - A port gate's select register is set by the lane reset, so the gate is open in reset
       and the cycle after.
     - ``tests/unit/run_gates.sh`` (the gate is expected open in reset); the sign-off bench's
       ``resets_min`` run.
   * - FR-10
     - The specification said every engine's output holds an idle element when its clock
       stops. ``fft_inv`` stops with an error element at its output, because its enable
       covers data slots only.
     - Minor
     - Specification corrected. The carrier takes data elements only, so nothing at the
       ports changes.
     - ``tests/unit/run_gates.sh`` reports the held element as a note.

The review found no fault in the enable timing into the gates' latches, in ``test_mode``
(the FIFO words keep their write enable), in each reset alone, in hold at the gated sinks and
the macro inputs, in the FIFO crossing, or in the SRAM model's collision rule with a stopped
clock.

Clock-gate enables in scan capture (release 1.3)
------------------------------------------------

Up to release 1.2 every gate's test enable was ``test_mode | scan_en``, so every gate was open in
scan capture and no gate's enable could be tested by scan. FR-8 listed only the seven select
registers of the port gates, but the fault is wider: an enable stuck at 0 or at 1 in any engine
gate, soft FIFO word gate or SRAM port gate passes every scan test. The change of release 1.3
drives the test enable from ``scan_en`` alone, takes the word registers' own write enable out
(the gate is then their only enable), and gives each port gate an observation flop. It is made
as an ECO on the routed database of release 1.2. A reviewer who had no part in it read the
requirements, the specification and the proposed change, and worked capture through each kind
of gate, the macros in capture, ``test_mode`` with the reset synchronisers bypassed, the
``test_mode`` bench run, hold on the new scan hops and the lane tree's limits. Nothing was run in
the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - FR-8
     - (widened) An enable tied to 1 or to 0 in any of the 90 gate cells passes every scan test,
       because ``test_mode`` holds every gate open in capture.
     - Serious
     - The test enable is ``scan_en``. A gate is open in shift and follows its enable in
       capture.
     - The scan capture test on the ECO's routed netlist, against its result on release 1.2's
       netlist (``scripts/scan_flush.py --capture``): 180 of 180 gate faults against none, in
       the release run of release 1.3 (``runs/release-06.rst``).
   * - ER-1
     - The proposed observation flop loaded the enable net on the port's ungated clock. A fault
       on the gate cell's own GATE pin, its latch or its output (``u_sym.g_gate0``, GATE stuck at
       0, one capture pulse) then changes only the macro's clock, which no scan flop sees.
     - Serious
     - The observation flop ``enable_observed`` is clocked by the port gate's output and loads
       the enable, so it loads only when the gate passes an edge. Shifted in opposite to the
       enable, it shows a gate that passes or stops an edge against its enable.
     - The scan capture test with faults on the GATE pin of each of the 90 gate cells.
   * - ER-2
     - The new scan hops get no hold repair once every cell is locked. A new flop stitched into
       the nearest chain between two leaves at opposite ends of the lane tree's skew misses hold
       at ff by about 0.065 ns.
     - Serious
     - Each observation flop is stitched right after its own port's select flop. The ECO script
       times every hop into and out of the new flops at ff after routing and puts a delay cell
       before any scan input that keeps less than 0.15 ns, above release 1.2's worst hold.
     - The ECO's report (``eco1.txt``, five delay cells) and the sign-off's hold check in
       ``shift``.
   * - ER-3
     - Taking out the word registers' write enable equals release 1.2 only if each word gate's
       enable implies the old ``word_write``, including the full condition. No top-level run
       writes into a full FIFO.
     - Minor
     - None needed in the RTL: the gate's enable is ``word_write`` itself, which holds the full
       term. The FIFO and gate unit benches run on the patched RTL, and the sign-off's equiv
       check proves the ECO netlist against the patched RTL.
     - ``make eco1-unit`` (the unit benches on the patched copy); the sign-off's equiv check of
       the ECO; ``make -f tb/equiv_eco1/Makefile``, which proves the ECO's netlist equal to
       release 1.2's RTL at every port and macro pin in ``func``.
   * - ER-4
     - The specification still says that every gate is open whenever ``test_mode`` is 1, in the
       clock structure, the FIFO words' reason for their enable, the ``test_mode`` run, the note
       on mutant 25 and FR-8.
     - Minor
     - The clock structure, the gates' summary and the FIFO words' reason are corrected. The
       test plan's description of the ``test_mode`` run and its note on mutant 25 now give
       release 1.2's and release 1.3's behaviour, and the integration notes the gates in
       capture.
     - Review of the specification change.

The review found no fault in the macros in capture (read data comes after the falling edge and
the next edge is a shift edge, so no flop captures array contents, and the read-data registers
must be masked on a tester as before), in ``test_mode`` with the reset synchronisers bypassed, in
the functional ``test_mode`` run, in newly timed paths (``scan_en`` is constant in both modes, so
no gate path is newly timed), in the lane tree's limits with seven new sinks, or in equivalence
at the ports in ``func``.

The layout then missed the lane tree's limits, which the review had found met: behind a clock
buffer of its own, the flop of ``u_sym``'s port 1 gate, whose output runs 366 um to the macro,
was the latest sink at 3.459 ns at ss (skew 0.707 ns). The kept arrangement hangs the near
flops on their gate's output and moves that macro's clock pin behind a new buffer, and meets
both limits by the project's measurement (``runs/eco1-02.rst``). Read with the sign-off's own
parasitics, the lane tree's insertion in ``shift`` is over 3.5 ns on release 1.2 already (3.507
ns) and on the ECO (3.535 ns); that item is open.

Release 1.4, ECO 2
------------------

A reviewer who had no part in the change read the requirements, the plan and the ECO's plan
(``runs/eco2-01.rst``: the four scan trunk inverters resized in place), and probed release 1.3's
layout in a timer session with the four cells swapped, at ss with maximum rules and at ff with
minimum rules, in ``shift``, capture and ``func``. The review was started before the layout and
reported after the first ECO layout had been made; no finding asked for a change of the
arrangement. Findings without a failing case (the trees at ss and ff, the hops between trees, the
crossings' constraints and port budgets, the nets' electrical limits, power, scan) are summarised
after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - ER-5
     - The ECO's plan said that only ``shift`` uses the scan trunks. The root muxes select on
       ``test_mode`` alone, so capture (``test_mode`` 1, ``scan_en`` 0) runs on the same trees.
     - Moderate
     - The plan is corrected. Capture times the same trees and the same functional paths as
       ``shift``, so the ``shift`` figures cover it.
     - The reviewer's capture probe (timing equal to ``shift``); the sign-off's slack check of
       the ECO in ``shift``.
   * - ER-6
     - The goal for ``shift`` setup (+17.819 ns from release 1.3's sign-off, less 0.02) was not
       reproduced by a probe with the maximum-rules extraction, which gives +17.686 ns on release
       1.3 and +17.685 ns after the change, 0.134 ns below the goal.
     - Moderate
     - The goal and the ECO's figure both come from the sign-off's own slack check, with its
       own extraction, on release 1.3 and on the ECO; the probe's session differs from it. The
       two are compared in the run record.
     - The sign-off's goals check of the ECO (``setup_slack_shift_ss_100C_1v60_ns``).
   * - ER-7
     - The smaller cells leave empty sites in four rows (5 to 8 um each beside the cells), and
       the plan did not say how they are filled.
     - Moderate
     - The flow's fill step runs again on the ECO's database in its own variant and fills them;
       filler cells are not counted as added cells.
     - The sign-off's placement, drc and lvs checks and the frozen check's ``cells_added`` on
       the ECO.
   * - ER-8
     - Clock pin slew at tt: a probe with the tt Liberty bounded by the minimum and maximum
       extractions found ``u_spec.u_mem/clk1`` at 0.251 to 0.291 ns and 33 FIFO word flops of
       ``g_word[13]`` at 0.142 to 0.156 ns, against 150 ps.
     - Moderate
     - None in the ECO, which leaves every tree below the root muxes unchanged. The sign-off
       judges clock pin slew at tt with its nominal extraction; the macro pins' slew comes
       from the port gates' long output wires, present since release 1.1.
     - The sign-off's clocks check of the ECO.
   * - ER-9
     - The plan's figures assumed release 1.3's wires; the five rerouted nets change them, with
       0.11 ns of margin predicted.
     - Minor
     - The ECO's layout is extracted again at every corner and measured.
     - The project's clock report at each corner's own extraction on the ECO (``make
       measure-eco2``).
   * - ER-10
     - The hand-off timing models for ``shift`` move with the trees, and part of the gain rests on
       the constraints' ``clkbuf_8`` driver on ``scan_clk``.
     - Minor
     - The views are renewed from the ECO's layout; the integration notes name the driver that
       the models assume.
     - ``make views-commit`` on the ECO; the sign-off's rebuilt check.

The reviewer found, by probe, the three trees within their limits at ss and ff in ``shift`` after
the change (lane 3.390 ns and 1.286 ns, ``clk_fec`` 2.721 and 1.009, ``pclk`` 2.679 and 0.992, skew
unchanged), the worst hold between trees at ff above +0.19 ns in every direction, the chain that
crosses from the lane tree to ``clk_fec`` and ``pclk`` through its lockup latches still ordered late
tree first, no port budget near its limit (``m_data`` setup in ``shift`` 38.365 to 38.316 ns), and no
slew, capacitance or fanout limit near on the five nets. It did not run tt with nominal rules,
the reroute, DRC, LVS, antennas or power; those are the sign-off's and the measurements' on the
ECO's layout.

Release 1.5, compact derivative
-------------------------------

A reviewer who had no part in the derivative read the requirements, the plan and the
derivative's plan (the specification's floorplan section), and probed two of its first layouts
(``runs/compact-01.rst``, layouts 1 and 4) and release 1.4's with its own extraction at each
corner, in ``func`` and ``shift``. The review was started after the plan and before the layout
was chosen; the fixes below went into the layout that is released (layout 8).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - CR-1
     - The lane tree's insertion at ss was over 3.5 ns: 3.771 and 3.802 ns at registers in
       ``func`` and ``shift`` on layout 1, 3.540 ns in ``shift`` on layout 4. The delay cells
       ahead of every engine's top driver brought the top drivers' inputs to 2.13 to 2.48 ns,
       against 1.71 to 2.09 ns in release 1.4.
     - Major
     - The FIFO word flops that set the latest branch get leaves split by place, the port
       registers move to their pins after global placement, and a trim on the routed database
       balances the branches again at a finer tolerance. Layout 8: 3.404 ns in ``func`` and
       3.448 ns in ``shift`` at ss, 0.052 ns under the limit.
     - The project's clock report at each corner's own extraction (``make measure-compact``).
   * - CR-2
     - Lane skew at ss: 0.693 ns on layout 1 and 8 ps under the limit on layout 4 by the
       reviewer's measure. The extremes were the port gates' observation flops, clocked from
       their gates' outputs beside the macro pins.
     - Major
     - An observation flop on its gate's output gets a clock buffer of its own, and a macro's
       clock part keeps its buffer beside the gate. Layout 8: 0.543 ns at ss in both modes.
     - ``make measure-compact``.
   * - CR-3
     - Clock pin slew at tt: 203 ps on layout 1, 1,844 word flops over 150 ps. Each word's 32
       flops spread over a median 352 um, against 214 um in release 1.4, behind one
       ``clkbuf_16``.
     - Major
     - Each gate leaf whose sinks spread wider than one leaf drives is split by place into
       parts with a buffer each. Keeping each word's flops together was not tried.
     - The sign-off's clocks check of the derivative (slew at tt).
   * - CR-4
     - The requirements' outline is a 2:1 rectangle at 45% starting utilisation; the
       derivative is 1.43:1 at 61.3% synthesised and 63.6% placed, and the plan's "about 64%"
       did not say which.
     - Minor
     - The derivative is held to its own locked limits, which replace the 2:1 goals with the
       outline (die area, width, core height at least width). The specification gives both
       utilisations, and the floorplan check holds the derivative to 59 to 64% synthesised and
       at most 66% placed.
     - The derivative's floorplan check in CI (``make compact-check-floorplan``).
   * - CR-5
     - The band between the logic cap (2,146.6 um) and the core's top (2,263.04 um), 183,300
       um2 or 5.2% of the core, holds only the grid; a die of about 2,160 um would keep the same
       placement region.
     - Minor
     - None in this release: the outline is the plan's. The specification says that the cut was
       not tried.
     - Open.
   * - CR-6
     - The 150 um rule bounds the port register, not its path: on layout 4, 30 ``m_data`` paths
       have repair buffers more than 150 um from the pin, and ``m_data[17]`` runs 330 um south
       to an inverter pair and back (4.0 ns from clock to pin at ss, 1.22 ns of it a hold delay
       cell).
     - Minor
     - None: the requirement bounds the register. The ``m_data`` budgets are met with the
       sign-off's slack check in both modes.
     - The sign-off's slack check of the derivative.
   * - CR-7
     - The west strip beside ``u_intake_buf`` is denser than in release 1.4 (cells 50.3%
       against 36.8%, met4 signal tracks 48% against 34%), because the FIFO fills 97 to 934 um
       of the strip.
     - Minor
     - None in the plan; the router's result decides.
     - The sign-off's routing and drc checks of the derivative.
   * - CR-8
     - Chain 15 runs lane, ``clk_fec``, ``pclk``, and the ``pclk`` tree arrives after the
       ``clk_fec`` tree in ``shift`` at ss (2.610 against 2.544 ns), so its second hop is not
       "later tree first"; hold into the latch is +0.257 ns at ff.
     - Note
     - None: the latch is clocked by the launching tree and the hop's hold is met.
     - The sign-off's slack check in ``shift`` at ff.
   * - CR-9
     - The ``clk_lane`` port registers sit up to 0.221 ns from the lane's mean arrival at ss.
     - Note
     - None: the sign-off's bound with macros is 3% of the period or 500 ps.
     - The sign-off's clocks check (port registers).
   * - CR-10
     - The sign-off feeds the grid over every met5 strap (0.05% drop); fed only at the straps'
       west ends, a hand estimate gives about 13 mV (0.7%).
     - Note
     - None: the block's figure is the sign-off's; the chip's feed and its share of the drop
       are the integrator's, as for release 1.4.
     - The sign-off's ir check.

The reviewer also found, by probe, the outline and macro channels as planned, every pin at
release 1.4's position, all 66 port registers within 56 um of their pins, room for them in the
west strip (42 to 48% cell density by the pins), the ``clk_fec`` and ``pclk`` trees within their
limits (at most 2.79 ns and 0.11 ns), no setup or hold violation at any corner on layout 1, the 16
chains covering all 9,050 flops with two lockup latches, hold buffers at 1.7 to 1.9% of cell area,
and the ECO 2 trunk sizes in place. It did not run DRC, LVS, antennas, the sign-off, the bench,
IR with a workload or the router's congestion reports.

Release 1.6, 85 MHz grade
-------------------------

A fresh reviewer read the requirements, the plan, the grade's plan in the specification and the
bench patch, and probed the compact derivative's layout and the grade's layouts as they were
built (three of them: layouts 1, 6 and 7 of ``runs/85mhz-02.rst``) with its own extraction and
timing. Figures are the reviewer's own, at ss in ``func`` unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - GR-1
     - The plan's "+0.455 ns at 80 MHz, so about 0.26 ns short" mixes path classes: the 80 MHz
       worst path is a soft output on the unchanged ``clk_fec``. The compact derivative's worst
       ``clk_lane`` register path goes from +0.627 to -0.087 ns at 11.764 ns.
     - Note
     - The specification gives the compact layout's slack by path class at both periods.
     - The project's path-class probe, in the release record.
   * - GR-2
     - The soft output moves with the layout although its clock does not: +0.050 ns on
       ``m_data[6]`` in layout 1, whose repair buffers stood 274 um from the pin.
     - Minor
     - The port path step keeps those cells at the pin; the soft output is timed on every
       layout by the sign-off.
     - Sign-off slack of the release run, soft output in the path-class table.
   * - GR-3
     - CR-6 failed in layout 1 (45 of 68 port paths with a cell beyond 150 um, worst 504 um);
       the plan did not say how the flow keeps repair cells at the pins.
     - Minor
     - ``flow/85mhz/port_paths.tcl`` after the tree's repair and on the routed database; the
       specification says so.
     - ``port_registers`` in ``make measure-85mhz`` (farthest path cell 117.9 um).
   * - GR-4
     - CR-6 was not defined for ``s_valid`` and ``m_ready``, which feed logic; their fan-out
       reaches 605 um (``s_valid``) and 465 um (``m_ready``).
     - Minor
     - The rule covers their repeaters and the gates that read them, not the logic behind;
       the specification states it, and the deeper cone is a listed limitation.
     - ``port_registers``, whose table lists both ports.
   * - GR-5
     - Useful skew has no room: the lane tree keeps 0.05 to 0.08 ns of skew margin, and the plan
       did not say whether the limits are measured with derates.
     - Minor
     - No useful skew is used. The specification says that the limits are measured with the
       SDC's derates, as the project's clock report does.
     - ``clock_report`` in ``make measure-85mhz`` (3.433/3.454 ns, 0.547 ns at ss).
   * - GR-6
     - Clock pin slew at tt of 165 ps (layout 1) and 146.9 ps (layout 6) at the port
       registers' leaf.
     - Minor
     - The routed-database step resizes the slowed hub or the leaf (layout 7).
     - The sign-off's clocks check and the release record (at most 120.4 ps at registers).
   * - GR-7
     - The bench patch also edits the copy's ``tb/demod_lane_tb.sv``, whose ``pclk`` can then
       lengthen one low phase, at 12.5 ns too; the plan called it a planner change.
     - Minor
     - The specification, the integration notes and ``runs/85mhz-01.rst`` name both files and
       say that ``pclk``'s phase can move.
     - Bench runs at both periods in ``runs/85mhz-01.rst``.
   * - GR-8
     - The lengthening needs up to about 100 ns before its setup edge; D2 has 28 ns to spare at
       11.764 ns if D1 takes its 14 ``pclk`` cycles.
     - Note
     - None: a miss stops the run with "due before the bench can start it".
     - The bench's ``coef_apb`` run at 11.764 ns.
   * - GR-9
     - ``tb/run_bench.sh`` passes ``+period_ns=12.5``, so a grade run through it would run at
       80 MHz.
     - Minor
     - None needed: the grade's bench is the sign-off's, which passes the period of the
       grade's ``design.json``.
     - The sign-off's ``coef_apb`` log: "run coef_apb, clk_lane 11.764 ns".
   * - GR-10
     - The plan says port paths shrink by 0.736 ns; its own table gives 0.714 ns, since the
       uncertainty falls with the period.
     - Note
     - Sentence corrected.
     - 
   * - GR-11
     - The grade's synthesised netlist equals the compact derivative's byte for byte: the
       synthesis does not react to the period.
     - Note
     - The specification says so; every part of the closure is the layout's.
     - ``build/85mhz/synth`` against ``build/eco1/synth`` (same md5).
   * - GR-12
     - 147.6 mW is 139.0 mW at 85/80 rounded down; a default-activity probe rose 5.3% with the
       clock, not 6.25%, because ``clk_fec``, ``pclk`` and leakage do not scale.
     - Note
     - None.
     - The sign-off's power goal.
   * - GR-13
     - The bench recovers D from the first soft beat only while one ``clk_fec`` period is shorter
       than a lane cycle: 0.65 ns of margin at 11.764 ns.
     - Note
     - None for this grade; a lane clock above 90 MHz would need a bench change.
     - The bench's ``stalls`` run.

The reviewer also found the locked planner failing at 11.764 ns as stated; the same aimed lane
edges, bins and registers in the locked and patched planners at both periods; all twelve bench
runs passing at both periods with the same figures (512, 1,089, 506); on layout 7 setup at
+0.435 ns overall, the half-cycle SRAM reads at +2.796 ns, crossings at least +2.884 ns against
the 11.1 ns bound, hold +0.119 ns at ff and +0.235 ns at tt, hold buffers at 2.27% of cell area,
every port register within 60.3 um, and the budget table's figures correct. It did not check
workload power, IR drop, DRC, LVS, antennas, equivalence or the gate-level bench.

Release 1.7, ECO 3
------------------

A fresh reviewer read the requirements, the plan, the ECO's plan as the specification states it
and both patches, and probed release 1.6's routed layout with its own extraction, timing and a
routing trial in a window cut from the final DEF, with every other net held. It also read the
patched copy of the RTL and testbench and the expected beats. It did not see the ECO's layout.
Figures are the reviewer's own, at ss in ``func`` unless stated; "released" figures come from the
ECO's layout (``runs/eco3-02.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - E3R-1
     - The routes can detour far past 41 um: in the trial seven of the 30 nets took 241 to
       659 um (4,845 um in all), which broke setup by up to 0.955 ns and the 1.0 ns slew limit,
       because 26 nets cross the strip beside pins 14 and 15.
     - Major
     - The released routes take 40 to 145 um (2,221 um in all, 53 um more than release 1.6's on
       average). The router runs without the flow's layer adjustments, with which a first trial
       had detours of 314 to 393 um, and ``eco3/splice.tcl`` stops on any net over 200 um (seen
       failing on a planted 372 um wire). The record lists each net's length before and after.
     - ``runs/eco3-02.rst``; the sign-off's slack and electrical checks.
   * - E3R-2
     - The setup loss is not "a few tens of picoseconds": 26 of the 30 paths end on a weak
       delay cell, and the pair rule moves ``hold8337`` onto bit 4's path (-0.341 ns).
     - Minor
     - The specification gives the measured loss. Per register path at ss 0.044 to 0.424 ns
       (bit 4's path the most), the worst soft output +0.260 ns (``m_data[19]``, from +0.435 ns
       on ``m_data[31]``); hold at ff improves on every path, worst +0.458 ns.
     - ``make eco3-compare`` (``scripts/port_slacks.tcl``), in the record.
   * - E3R-3
     - ``net7749`` and ``net7807`` end on gates and may take no diode; the trial reached 399.97
       of 400 on met2.
     - Minor
     - No diode is inserted (no cell may be added). On the released routes ``net7749`` reaches a
       met2 side-area ratio of 50.4 of 400 and 610 of 2,772 on met3, ``net7807`` 275 of 2,772.
     - The sign-off's antenna check; ``check_antennas -net`` in the record.
   * - E3R-4
     - The port path rule keeps little margin once every path is measured to its new pin.
     - Minor
     - None possible without moving a cell. ``output510`` stands 149.8 um from ``m_data[12]``
       against 150 um; stated in the specification and the known limitations.
     - ``make measure-eco3`` (port path rule).
   * - E3R-5
     - The hand-off views must be written again.
     - Minor
     - ``views/eco3``: the LEF differs from the grade's only in the antenna figures of 28 of
       the 30 swapped pins, the Liberty in the ``m_data`` arcs (elsewhere by at most 15.6 ps),
       the pin file not at all; the integration notes say what the chip changes.
     - ``make check-views-eco3``, the sign-off's rebuilt check, ``make eco3-pins``.
   * - E3R-6
     - Nothing in the block tells release 1.7 from 1.6: the ID register reads the same.
     - Minor
     - Not changed, because the release may change nothing else at the ports. The integration
       notes tell the chip to know the beat order from the netlist it takes.
     - Open, in the known limitations.
   * - E3R-7
     - OQPSK runs carry zeros in bits 10 to 14 and 25 to 29, so a crossed pair there would pass
       them.
     - Minor
     - None needed: the sign-off's gate-level check runs all twelve runs (``8psk_tau``,
       ``mode_change`` and ``stalls`` among them) on the final netlist, and its equiv and rtl
       checks prove every output port.
     - The sign-off's gatesim, equiv and rtl checks.
   * - E3R-8
     - The test patch reads every field, cannot undo a swap twice, and fails on release 1.6's
       RTL (14,978 of 17,184 expected beats differ).
     - Note
     - None.
     - ``runs/eco3-01.rst``.
   * - E3R-9
     - The test patch calls the vectors' order the model's default, but the model has one order.
     - Note
     - The reviewer read a copy of the model made before its option; the patched tree now
       follows ``model/``. The model's default order is that of the vectors.
     - ``make model-test``.
   * - E3R-10
     - No other reader of the swapped bits: scan links and the register's hold logic stay on
       the Q nets, the traded input nets have one load each, register names are unchanged.
     - Note
     - None.
     - Scan flush and capture in ``make measure-eco3``; the sign-off's equiv check.
   * - E3R-11
     - The frozen table may not see a change in the met4 and met5 fill.
     - Note
     - None needed: the frozen check compares the fill on every layer that it holds (a probe
       holding every layer reported the met3 fill that changed).
     - The frozen probe in ``runs/eco3-02.rst``.
   * - E3R-12
     - Each path has three to six cells, not two to six.
     - Note
     - Corrected in the specification.
     - None.

Release 1.8, respin
-------------------

A fresh reviewer read the requirements, the plan and the respin's section of the specification
and both patches, and probed the respin's first layout at placement, after the tree and after
global routing, beside release 1.6's routed layout, with its own global routes and placement
estimates of timing. It did not see the later layouts. Figures are the reviewer's own unless
stated; "released" figures come from the released layout (``runs/respin-01.rst``, layout 7).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - RR-1
     - The soft FIFO lands beside ``u_intake_buf``, not at its pins: 77% of its register area
       south of row B (grade: 24%), the strip's rows 77% full (grade: 13%), met4 overflow 286
       there against 7 on the grade, and the pins' strip fuller on met1 to met3.
     - Major
     - A region holding the FIFO's registers at its pins was tried and overflowed the global
       route at the strip's corner by row C (160%), so it was not kept. With the FIFO in the
       south the released layout routes with no violation, and its cost on the paths from
       ``m_ready`` is paid by the port path cells' drive (RR-2). The specification states
       where the FIFO lies.
     - ``runs/respin-01.rst`` (layouts 1 and 3); the sign-off's routing and DRC checks.
   * - RR-2
     - Port path cells end up over 150 um from their pin after the global route's repair (17
       on ``m_ready``, up to 619 um), and a move after the last repair leaves small cells
       driving long wires.
     - Major
     - The move runs again on the routed database after the last hold repair, and each
       buffer or inverter on a port path whose edge is slower than 0.3 ns at ss then takes the
       next drive of its cell (``flow/respin/port_drive.tcl``); no repair follows. Released:
       every path cell within 137.6 um; the layout before the drive step missed setup by
       0.051 ns and slew by 0.33 ns on ``m_ready``'s path, the released one has +0.472 ns.
     - ``make measure-respin`` (port registers and path cells, failing on its planted move in
       ``measure-respin-bad``); the sign-off's slack and electrical checks.
   * - RR-3
     - The lane root stands 278 um from ``scan_clk``, so ``shift`` keeps only 0.05 ns of the
       respin's gain; the ``scan_clk`` pin's edge is 0.180 ns at tt.
     - Minor
     - Moving the root and its heads north balanced the pins but made the tree 0.25 ns later
       (layout 2), so the root stays. The express level is split and the routed tree trimmed
       again instead. Released: lane tree 3.311 and 3.438 ns at ss in ``func`` and ``shift``,
       skew 0.547 ns. The pin's edge is the SDC's driver on the pin's wire; the sign-off's
       clock pin slew, at the registers, is 119.3 ps at tt.
     - ``make measure-respin`` (clock reports at each corner's own extraction); the sign-off's
       clocks check.
   * - RR-4
     - The met4 straps take 15% of the met4 tracks (19% with spacing), not 8%.
     - Minor
     - Corrected in the specification: 8% was one net's share.
     - None.
   * - RR-5
     - The channels (48.0, 57.9, 57.9, 59.6 and 28.1 um) are below the first floorplan's 60 um.
     - Minor
     - The specification derives them: 60 um between rows reaches the 6.9 um grid only at
       64.8 um and leaves 34 um south of row A. The floorplan check holds the respin's own
       minimums.
     - ``make respin-check-floorplan`` (fails on the grade's outline, which is its bad input).
   * - RR-6
     - The register map gives the ID as 0x534E_0100.
     - Minor
     - The register map gives the ID and beat order of each release.
     - None.
   * - RR-7
     - Release 1.7 reads 0x534E_0100 like release 1.6, so the ID does not tell its beat order.
     - Minor
     - Stated in the register map and the integration notes; 0x534E_0101 identifies release 1.8.
     - None.
   * - RR-8
     - No test of the respin runs the ID check: the top-level bench compares the ID with its
       first read, and the unit benches do not run on the respin's copy.
     - Minor
     - ``make respin-unit`` runs the unit benches on the respin's copy, in CI. With the locked
       APB bench on the respin's RTL it fails all five seeds ("register 0 read 534e0101,
       expected 534e0100").
     - ``make respin-unit``; ``runs/respin-01.rst``.
   * - RR-9
     - SRAM input hold at ff falls to 0.093 ns beyond the margin in the placement estimate.
     - Note
     - None needed. Released, by the project's script at each corner's own extraction: 0.346
       and 0.226 ns of extra hold at tt and ff (0.1 ns required).
     - ``make measure-respin``.
   * - RR-10
     - The north and south channels route; ``u_spec.clk1`` is driven from a buffer 517 um
       away, 0.235 ns of edge at ss.
     - Note
     - None. On layout 6: 0.247 ns at ss and 0.155 ns at tt at ``u_spec.u_mem/clk1``, the
       slowest SRAM clock pin (grade: 126.8 ps at tt); the grade's rule puts a buffer beside an
       SRAM clock pin only over 0.3 ns at ss. The sign-off's clock pin slew is at registers.
     - Probe with each corner's own extraction, in ``runs/respin-01.rst``.
   * - RR-11
     - IR drop 0.05% with 6.375 mW a macro.
     - Note
     - None.
     - The sign-off's ir check.
   * - RR-12
     - The outline figures check out; a 1.19 core aspect at 73.6% misses the lane's first
       2:1 floorplan at 45%.
     - Note
     - The respin's outline goals are its own locked limits, as the compact derivative's were.
     - ``make respin-check-floorplan``; the sign-off's goals.
