eco3-01: the bench and the model for the swapped soft beat
==========================================================

Release 1.7 swaps the two symbol fields of every soft beat at ``m_data``. Bits [14:0] carry
symbol 2k+1 and bits [29:15] symbol 2k, while bits 30 (8PSK) and 31 (first beat of a block) stay
where they were. ``eco3/rtl.patch`` makes the swap in ``demod_lane.sv`` between ``u_soft_fifo``
and the port, so the output register keeps the order in which ``derot_slice`` writes a beat. The
vectors under ``tests/cases`` are locked in that order. This record gives the bench's change,
the model's option and the runs on the patched copy (``make eco3-tree``).

Test patch
----------

The bench reads the fields of a soft beat in one place, the comparison in ``check_soft``.
``eco3/tests.patch`` adds ``port_order``, which moves the fields of an expected beat to the
port's order with the RTL's own concatenation (``{beat[31:30], beat[14:0], beat[29:15]}``), and
compares the port's beat with ``port_order`` of the vector word. The error line prints symbol 2k
from [29:15] ahead of symbol 2k+1 from [14:0], for the beat seen and the beat expected. The check
that an offered beat holds until it is taken compares the port with its own earlier value and
needs no change. No check, limit, expected value or figure changes.

No unit bench moves. ``tests/unit/clock_gates_tb.sv`` instantiates ``demod_lane`` twice and
compares the two copies' pins, and both copies carry the swap. ``soft_fifo_tb.sv`` and
``derot_slice_tb.sv`` test units ahead of the swap.

Model option
------------

``derot.derot_slice``, ``lane.FixedUnits``, ``lane.Lane`` and ``lane.run`` take
``swap_symbols``, which packs each beat in release 1.7's port order, and ``lane.decode_soft_beat``
and ``lane.soft_to_llrs`` read a beat in that order with the same keyword. The default is
``False``, the order of the earlier releases, so every committed vector is made as before.
``model/tests/test_soft_order.py`` holds the tests:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Shows
   * - ``test_port_parts_are_those_of_the_rtl_change``
     - The test's port concatenation is the one that ``eco3/rtl.patch`` assigns to ``m_data``
   * - ``test_every_bit_moves_as_at_the_port``
     - Each of the 32 bits, and 200 random beats, move as at the port
   * - ``test_explicit_beat_in_both_orders``
     - One 8PSK beat written in both orders decodes to the same LLRs with its own setting
   * - ``test_lane_gives_both_orders`` (OQPSK and 8PSK)
     - A three-block lane run with the option gives the port's beat for each beat of the
       default run, and the same coefficients, phases and LLRs
   * - ``test_committed_beats_in_both_orders``
     - Over the 20 blocks of ``tests/cases/carrier/derot_w10.hex``, the default gives the
       committed beats and the option gives their port order
   * - ``test_given_units_keep_their_own_order``
     - The option passes through ``FixedUnits``, and a lane given units of its own refuses it

The tests were seen to fail on three bad inputs, each in a scratch copy under
``build/eco3_bench/model_fault``. With the swap left out of ``derot_slice``, both lane tests and
the committed beats' test fail. With ``swap_symbols`` defaulting to ``True`` in ``derot_slice``,
the committed beats' test fails. With the concatenation in the copy of ``eco3/rtl.patch``
changed to ``{soft_beat[31:30], soft_beat[29:15], soft_beat[14:0]}``, the RTL test fails.

Runs
----

.. code-block:: text

   make eco3-tree
   make model-test
   python3 model/vectors.py --check
   signoff run signoff/demod_lane_eco3.toml --only lock,design,bench --out build/signoff/eco3_function -j 4
   OUT=$PWD/build/eco3_bench/run_bench_12500 JOBS=3 build/eco3/tree/tb/run_bench.sh
   signoff run build/eco3_bench/old_rtl/old_rtl.toml --only design,bench --out build/eco3_bench/old_rtl/signoff -j 4

``make model-test`` gave ``310 passed`` (303 before the option), and ``vectors.py --check``
passed. The sign-off run applies ``clk_lane`` at 11.764 ns (``period_ns is 11.764; the runs applied
11.76 ns``), and ``tb/run_bench.sh`` runs at 12.5 ns, the period that it sets itself.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 284 s
   figures: bench_block_interval_cycles=512 bench_llr_latency_cycles=1089 bench_update_lead_cycles=506

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.6, 11.764 ns
     - ECO 3, 11.764 ns (sign-off)
     - ECO 3, 12.5 ns (``tb/run_bench.sh``)
   * - ``block_interval_cycles`` (``workload``)
     - 512 at most
     - 512
     - 512
     - 512
   * - ``llr_latency_cycles``, worst over the runs
     - 1,100 at most
     - 1,089
     - 1,089
     - 1,089
   * - ``update_lead_cycles``, least over the runs
     - 1 at least
     - 506
     - 506
     - 506
   * - Runs passed
     -
     - 12 of 12
     - 12 of 12
     - 12 of 12, 13.5 s of CPU time

The release 1.6 column is the grade's patched bench at 11.764 ns in the record 85mhz-01. At
11.764 ns the worst latency of 1,089 cycles comes from ``workload``, ``oqpsk_phase``,
``full_scale``, ``reset_lane``, ``framing`` and ``mode_change``, with 1,088 from ``8psk_tau`` and
1,087 from ``stalls``.

Release 1.6's RTL with the patched bench
-----------------------------------------

The last run takes a copy of ``build/85mhz/tree`` with ``eco3/tests.patch`` alone, so the RTL is
release 1.6's. ``old_rtl.toml`` is ``signoff/demod_lane_85mhz.toml`` with ``design`` changed to
the copy's description (``build/eco3_bench/old_rtl/design.json``, 11.764 ns), and both are kept
outside the repository. Each of the twelve runs stops after eight differing beats in its first
phase with soft output, and in each of the 96 error lines the beat seen is the expected beat
with its symbols swapped:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 302 s
   ERROR 115783.2 ns: block 0 beat 2: got 01178231 (15 -15 0) (-15 -15 0) first=0 8psk=0, want 0118822f (-15 -15 0) (15 -15 0) first=0 8psk=0
   ERROR 115827.6 ns: block 0 beat 3: got 00f701ef (14 15 0) (15 15 0) first=0 8psk=0, want 00f781ee (15 15 0) (14 15 0) first=0 8psk=0
   fail run/test=8psk_tau: BENCH FAIL: 8psk_tau: 8 errors, the last: block 0 beat 7: got 7b14a1e9 (9 -15 -3) (9 15 8) first=0 8psk=1, want 50f4f629 (9 15 8) (9 -15 -3) first=0 8psk=1
   fail run/test=coef_apb: BENCH FAIL: coef_apb: 8 errors, the last: block 0 beat 7: got 0118826f (-15 -15 0) (15 -13 0) first=0 8psk=0, want 01378231 (15 -13 0) (-15 -15 0) first=0 8psk=0
   SIGNOFF FAIL old_rtl (not signed off): 1 passed; failed: bench

The two ``ERROR`` lines are the first of ``workload``. Its beats 0 and 1 pass because both
symbols of each carry the same LLRs.

Not run and not covered
-----------------------

Only the sign-off's ``lock``, ``design`` and ``bench`` groups were run. Coverage, mutants, the
gate-level simulation, equivalence and the layout checks were left out, as were the unit
benches. ``make eco3-tree`` takes its model from the grade's copy, whose stamp does not follow
``model/``, so the copy still holds the model without the option. The bench's vectors are the
same with either, because the default order is unchanged.
