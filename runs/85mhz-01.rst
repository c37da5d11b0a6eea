85mhz-01: the grade's bench at 11.764 ns
========================================

The 85 MHz grade runs the locked testbench on the copy that ``make 85mhz-tree`` makes (ECO 1's
RTL, ``eco/*.patch`` and then ``85mhz/*.patch``), with ``clk_lane`` at 11.764 ns. Without a patch
of its own, 17 of the 18 bench items pass at that period, and ``test=coef_apb`` stops in its
collision phase ``collide_coef`` before any check is made:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 257 s
           fail run/test=coef_apb: BENCH FAIL: coef_apb: bench: no setup edge reaches the cycle aimed at

Cause
-----

An APB access meets its aimed ``clk_lane`` edge only if a ``pclk`` setup edge lies in the lane
cycle before the first lane edge of its count (``coll_setup_for`` takes a gap of 0.001 ns to
``lane_ns`` - 0.001 ns, that is 0.001 to 11.763 ns here). Two of the segments of ``collide_coef``
make two exact aims in one block, and ``coll_choose`` picks the block's last beat only where both
can be met:

.. list-table::
   :header-rows: 1

   * - Segment
     - First aim
     - Second aim
     - Distance of the first counted edges
     - Gap difference at 11.764 ns
   * - 0
     - A1, bin 38, offset 373, edge 8
     - A2, bin 194, offset 1,108, edge 7
     - 736 cycles
     - 736 x 11.764 mod 40 = 18.304 ns
   * - 3
     - D1, bin 30, offset 1,161, edge 7
     - D2, bin 45, offset 1,221, edge 7
     - 60 cycles
     - 60 x 11.764 mod 40 = 25.840 ns

Both aims are counted from the same data slot start, so their distance is fixed by the schedule,
and ``pclk`` runs at a fixed phase to ``clk_lane``. The gaps of the two aims therefore differ by
the same amount for every edge that the planner tries. Both gaps fit in the window, which is
11.762 ns wide, only if that difference is under 11.762 ns or over 28.238 ns. Neither segment
meets this at 11.764 ns. A trace of the 64 edges that ``coll_choose`` tries in segment 0 showed
the difference at 18.304 ns for each of them: 19 edges reach A1, 19 reach A2, and none reaches
both.

The same arithmetic gives the outcome of the locked bench at each period where it was run
(the failing segment taken from the trace):

=========  ==============  ==============  ==========================================
period     difference,     difference,     locked ``coef_apb``
           segment 0 (ns)  segment 3 (ns)
=========  ==============  ==============  ==========================================
12.5       0.000           30.000          passes
12.0       32.000          0.000           passes
11.85      1.600           31.000          passes
11.8       4.800           28.000          stops in segment 3
11.764     18.304          25.840          stops in segment 0 (3 is unreachable too)
11.5       24.000          10.000          stops in segment 0
11.111     17.696          26.660          stops in segment 0 (3 is unreachable too)
=========  ==============  ==============  ==========================================

By this arithmetic, only 466 of the 1,401 periods from 11.100 to 12.500 ns (in steps of 1 ps)
let the locked planner meet both aims. No choice of edges can mend this, because the
difference does not depend on the edge chosen.

Fix
---

``85mhz/tests.patch`` moves ``pclk``'s phase between the two aims instead. The patch is applied
after ``eco/tests.patch``, which changes only ``tests/unit/clock_gates_tb.sv``. It contains three
changes:

- ``coll_choose`` picks the block's last beat for the first aim alone. The second-aim arguments
  are removed, with the two calls that gave them.
- ``coll_setup_near``, when an exact aim has no setup edge, calls the new ``coll_step_pclk``.
  This task waits for the APB to be idle, lengthens one ``pclk`` low phase by
  (gap - ``lane_ns``/2) mod 40 ns, and takes the next ``pclk`` edge as the new reference. The
  aim's setup edge then lies half a lane cycle before the first counted edge.
- The ``pclk`` generator in ``demod_lane_tb.sv`` lengthens the next low phase by
  ``pclk_step_ns`` when the planner sets it, and otherwise gives the same edges as before.

No check, expected value, offset, tolerance or printed figure changes, and the aims are the same
``COLL_*`` offsets, lane edges, bins and registers. Note that ``pclk`` then has a low phase of
20 ns plus the step (5.65 to 34.06 ns over the periods run) before A2, before D2, or before each, in
``coef_apb``. All its other cycles stay 40 ns. The step falls while the APB is idle, and the two
clocks are unrelated, so any phase between them is a valid case. At 12.5 ns the step also occurs
once, in segment 3 (29.40 ns), because ``coll_choose`` now takes the first edge that meets D1.

Same collisions
---------------

A temporary trace, which is not part of the patch, printed each aim after its access: the kind,
the bin or register, the offset, the edge number, and the lane edge that the access actually
reached. That edge is counted from the real setup edge of the access, relative to the data
slot's start (for STATUS, relative to the corrupted header's beat). The trace was run with the
locked and the patched planner at 12.5 ns and with the patched planner at 11.764 ns, on ECO 1's
RTL, for ``coef_apb``, ``mode_change`` and ``framing``:

.. list-table::
   :header-rows: 1

   * - Aim
     - Bin or register
     - Offset, edge
     - Locked, 12.5 ns
     - Patched, 12.5 ns
     - Patched, 11.764 ns
   * - A1, data slot read
     - bin 38
     - 373, L8
     - 373
     - 373
     - 373
   * - A3, before the update (up to 3 early)
     - bin 19
     - 1,031, L7
     - 1,028
     - 1,028
     - 1,028
   * - A2, update read
     - bin 194
     - 1,108, L7
     - 1,108
     - 1,108
     - 1,108
   * - B1, update read
     - bin 120
     - 1,071, L7
     - 1,071
     - 1,071
     - 1,071
   * - C1, update read
     - bin 90
     - 1,131, L7
     - 1,131
     - 1,131
     - 1,131
   * - D1, update read
     - bin 30
     - 1,161, L7
     - 1,161
     - 1,161
     - 1,161
   * - D2, update read
     - bin 45
     - 1,221, L7
     - 1,221
     - 1,221
     - 1,221
   * - LLR scale, segments 0 and 1
     - LLR
     - 0 and -1, L6
     - 0, -1
     - 0, -1
     - 0, -1
   * - CTRL in the data slot (up to 3 early)
     - CTRL
     - 100, L6
     - 99
     - 99
     - 98
   * - BLOCKS read, write, read
     - BLOCKS
     - 1,017, 1,017, 1,018, L6
     - as aimed
     - as aimed
     - as aimed
   * - STATUS after the corrupted header
     - STATUS
     - 1, 2, 1, L6
     - as aimed
     - as aimed
     - as aimed

The two lists at 12.5 ns are equal line for line. At 11.764 ns only the CTRL write differs, which
is an aim with up to three cycles of slack. The locked planner reaches cycle 98 for it at that
period too (``mode_change`` passes there without the patch). The patched bench was also run at
every period from 11.100 to 12.500 ns in steps of 2 ps (``coef_apb``) and 10 ps
(``mode_change``, ``framing``), 983 runs. All passed, and every exact aim reached its edge.
``pclk`` was stepped in 650 of the 701 ``coef_apb`` runs. The least time left before a setup
phase was due was 120 ns (D2).

Runs
----

.. code-block:: text

   make 85mhz-tree
   signoff run signoff/demod_lane_85mhz.toml --only design,bench --out build/signoff/bench85_locked_11764 -j 4
   signoff run BENCH12.toml --only design,bench --out build/signoff/bench85_patched_12500 -j 4
   signoff run signoff/demod_lane_85mhz.toml --only design,bench --out build/signoff/bench85_patched_11764 -j 4

The first sign-off run was made on the grade's copy before ``85mhz/tests.patch`` existed.
``BENCH12.toml`` is a copy of ``signoff/demod_lane_eco1.toml`` kept outside the repository, with
only ``design`` changed to ``build/85mhz_bench12/design.json``. That file describes
``build/eco1/tree`` with the patch applied (``build/85mhz_bench12/tree``) at 12.5 ns. The third
run followed ``make 85mhz-tree`` with the patch in place.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Workload figures
   * - Locked bench, grade's copy, 11.764 ns
     - ``FAIL bench 17 of 18 items passed``, ``coef_apb``: no setup edge reaches the cycle aimed at
     - ``FIGURE block_interval_cycles 512``, ``llr_latency_cycles 1089``,
       ``update_lead_cycles 506``
   * - Patched bench, ECO 1's RTL, 12.5 ns
     - ``PASS design 14 of 14``, ``PASS bench 18 of 18 items passed``
     - 512, 1089, 506
   * - Patched bench, grade's copy, 11.764 ns
     - ``PASS design 14 of 14``, ``PASS bench 18 of 18 items passed``
     - 512, 1089, 506

Not run and not covered
-----------------------

Only the sign-off's ``design`` and ``bench`` groups were run. Lock, coverage, mutants, the
gate-level simulation and the layout checks were left out, and so was ``tb/run_bench.sh``, which
builds from ``tb/`` at 12.5 ns. The sign-off's clock probe reports ``pclk`` at 40.000 ns in the
patched runs, so it shows nothing of the lengthened low phases.

Periods with an odd number of picoseconds are not covered, with or without the patch. The bench
runs at a 1 ps resolution, so a half period such as 5.5555 ns (11.111 ns) runs as 5.556 ns.
The lane clock is then 11.112 ns, while the bench computes with 11.111 ns, and the
held-beat check of ``collide_coef`` fails by a fraction of a nanosecond. For example, at
11.851 ns, where the locked planner finds its edges, it reports "the held beat was taken at
757242.06 ns, not at 757241.83 ns", and the patched bench fails the same way. The grade's
11.764 ns has an exact half period of 5.882 ns.
