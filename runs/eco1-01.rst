eco1-01: the ECO of release 1.3 on release 1.2's routed database
==================================================================

The ECO makes every clock gate's test enable ``scan_en`` alone, takes the soft FIFO words' own
write enable out, and gives each SRAM port gate an observation flop (specification, Clock
structure; review table, FR-8 and ER-1 to ER-4). ``make eco1-final`` applied ``eco/rtl.patch`` to
a copy of the sources, synthesised the copy with the project's synthesis script, ran
``eco/layout.tcl`` on release 1.2's routed database (``5_2_route.odb`` of the base, whose final
DEF is still sha256 396c6c72), and then the flow's fill, final report and GDS steps in the flow
variant ``eco1``. The layout step takes about a minute on eight threads. The figures below come
from the working tree of this record's commit, with the sign-off command run as
``signoff run signoff/demod_lane_eco1.toml -j 8 --out build/signoff/demod_lane_eco1`` and
``make measure-eco1``. This is not the release run of release 1.3, which has not been made.

The script's own report (``eco1.txt``):

.. code-block:: text

   test_enable _054737_ (sky130_fd_sc_hd__or2_2) B from net697 (test_mode) to net5395 (scan_en), 90 clock gates
   word_flops 2048 swapped to sdfxtp
   removed 21 buffers that drove only the word flops' enables
   chain buffer eco1_chain10480 after u_spec.g_gate0.enable_observed$_DFF_P_, 700 um to u_coef_update.grad_im\[8\]$_DFF_P_/SCD
   hold_cells 1
     eco1_hold10481 before u_perbin.tag_idx\[2\]\[0\]$_DFF_PP0_/SCD

Which parts are metal-only: the test enable is metal-only, since the OR of ``test_mode`` and
``scan_en`` stays in place and takes ``scan_en`` on both inputs (a cell that now passes
``scan_en`` through, and could go in a later full build). The word flops change cell in place
(``sedfxtp`` to ``sdfxtp`` of the same drive, same origin), so their part changes the base layers
under them. The seven observation flops, their seven clock buffers, the chain buffer and the
delay cell are new cells in free sites, with every cell of release 1.2 locked while they were
legalised.

Frozen check
------------

The sign-off's frozen check compares the ECO's final DEF with release 1.2's. Ports, pins, pin
order, outline, placement and the clock tree are kept, with the removed enable buffers, the
observation flops and their clock buffers listed under ``except`` with a reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 16 (7 flops, 7 clock buffers, 1 chain buffer, 1 delay cell)
   * - cells_removed
     - 21
   * - cells_resized
     - 2,048
   * - cells_moved
     - 0
   * - nets_rerouted
     - 2,800

Scan chains before and after: 16 chains of 9,043 flops in release 1.2 (566 in most, 585 the
longest, 521 the shortest); the ECO adds one flop to each of the seven chains that pass a port's
select flop, 9,050 flops in all, and the flush passes through every chain. No chain end moved.

Sign-off and measurements
-------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 555 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  bench        18 of 18 items passed, 413 s
   PASS  electrical   19 of 19 items passed, 792 s
   PASS  slack        48 of 48 items passed, 793 s
   PASS  clocks       16 of 16 items passed, 1210 s
   PASS  equiv        6 of 6 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  rtl          7 of 7 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  goals        13 of 13 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for demod_lane_eco1: run once with --record, and commit it
   SIGNOFF FAIL demod_lane_eco1 (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check but the record passed; the record needs a run with ``--record``, which is the
release run's. Against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
   * - setup, func, ss
     - +0.299 ns
     - +0.300 ns
   * - setup, shift, ss
     - +17.823 ns
     - +17.819 ns
   * - hold, func and shift, ff
     - +0.128 ns
     - +0.128 ns
   * - hold, tt
     - +0.249 ns
     - +0.249 ns
   * - workload power
     - 134.94 mW
     - 134.92 mW
   * - registers
     - 9,043
     - 9,050
   * - placed cells
     - 55,400
     - 55,395
   * - mutants, all / control (the draw of each)
     - 83.3% / 90%
     - 86.7% / 95%
   * - lane tree at ss, func (project script)
     - 3.219 ns, 0.467 ns
     - 3.459 ns, 0.707 ns (missed)
   * - gate faults seen by scan capture
     - 0 of 180
     - 180 of 180

The mutant check draws anew on the patched RTL and passes there. Its draw is not release 1.2's,
so the verdicts cannot be compared mutant by mutant; that comparison has not been made.

.. code-block:: text

   utilization              utilization: PASS
   hold_buffer_share        hold_buffer_share: PASS
   clock_report_func        clock_report: FAIL (func) 1 limits missed
   hold_tt_func             hold_tt: PASS (func) worst hold slack 0.252 ns at tt, limit >= 0
   sram_hold_margin_func    sram_hold_margin: PASS (func) least margin 0.235 ns (estimate) at u_ffi_dl128.u_mem/addr1[2], ff; required 0.10 ns
   clock_report_shift       clock_report: FAIL (shift) 2 limits missed
   hold_tt_shift            hold_tt: PASS (shift) worst hold slack 0.252 ns at tt, limit >= 0
   sram_hold_margin_shift   sram_hold_margin: PASS (shift) least margin 0.235 ns (estimate) at u_ffi_dl128.u_mem/addr1[2], ff; required 0.10 ns
   scan_flush               scan_flush: PASS (16 chains, 9050 flops)
   scan_capture             scan_capture: PASS (all 180 gate faults detected by 64 patterns, 104 s)

The capture test on release 1.2's final netlist detects none of the 180 faults (exit 1): in
capture the test enable holds every engine and word gate open, and no scan flop stands behind a
port gate.

What failed, and why
--------------------

The lane tree misses its limits at ss because of the observation flops' clock:

.. code-block:: text

   lane  ss  8900  3.459  3.500  0.707  0.600  u_sym.g_gate1.enable_observed$_DFF_P_/CLK / u_soft_fifo.g_word[28].word[7]$_DFFE_PP_/CLK SKEW MISSED
   lane  ss  8900  3.621  3.500  0.707  0.600  (shift) INSERTION MISSED SKEW MISSED

A port gate's output also drives its macro's clock pin, and on the first ECO layout, where each
observation flop hung on that net directly, the sign-off's clock check found 195.66 ps of clock
slew at three of them at tt (limit 150 ps). Each flop was then given a ``clkbuf_2`` of its own
beside the gate, which brings its clock slew within the limit but makes it the latest sink of
the lane tree: 3.459 ns at ss in ``func`` against release 1.2's 3.219 ns, 0.24 ns of buffer
behind a slow edge. The earliest sink is unchanged (a FIFO word at about 2.75 ns), so the skew
grows to 0.707 ns. The rest of the tree is as before.

A fix that keeps both limits needs the flop's clock pin on a sharp edge no later than about
3.35 ns at ss: either a buffer in the macro's branch (the macro then clocks later, which the SRAM
hold margin of 0.235 ns must absorb) or a stronger gate cell with the gate moved toward its
macro. Neither was tried in this session.

The first ECO layout also broke the slew and capacitance limits on one new scan hop, where the
observation flop of ``u_spec.g_gate0`` drove the 700 um wire that the select flop had driven
through a ``buf_6``. The script now puts a ``buf_4`` after a new flop whose chain successor is
over 150 um away.

The gate unit bench (``tests/unit/run_gates.sh``) fails on the patched copy: it compares the
gated lane with a copy whose gates are all open, and the FIFO words, which no longer hold their
value without their enable, differ from cycle 1,051 on. The bench needs a patch in ``eco/`` that
gives the open copy's words their write enable; it has not been written. The other five unit
benches pass on the patched copy, and the sign-off's bench passes its twelve runs on it.
