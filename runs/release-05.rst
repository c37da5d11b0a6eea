release-05: the release run of v1.2 (20ee28a)
=============================================

``make signoff JOBS=8`` on a clean checkout of 20ee28a (``build/`` empty) rebuilt the lane from
the RTL to GDS, wrote the hand-off views, ran the sign-off command with ``--record`` and then the
project's measurement scripts. It took 39 minutes on eight threads. Release 1.2 adds assertions
to the RTL and changes no cell, so the run rebuilt release 1.1's layout.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 882 s
   PASS  slack        48 of 48 items passed, 1116 s
   PASS  equiv        6 of 6 items passed, 1212 s
   PASS  power        5 of 5 items passed, 1214 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   PASS  clocks       16 of 16 items passed, 1356 s
   OPEN  mutants      1 of 2 items passed, 1536 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1710 s
   PASS  drc          3 of 3 items passed, 1928 s
   SIGNOFF OPEN demod_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   measure: all 9 checks pass

The mutant check is the one open item. It drew the same 50 mutants as on release 1.1 and gave
the same verdicts, since its runs simulate the design without the RTL's assertions. Its row in
``signoff/pending`` gives the reason, and the test plan (Verification, Mutants) each survivor and
the project's own runs, which catch 28 of 30 over all modules and 19 of 20 in control logic.

The layout is release 1.1's. The synthesized netlist is the same file (sha256 73edead1...), the
final DEF the same file (396c6c72...), and KLayout's layout comparison finds the GDS equal in
every cell and shape to release 1.1's (the files differ in their time stamps). Every figure
that the sign-off wrote to ``runs/signoff.csv`` equals release-04's, and so do the nine
measurements: lane tree 3.219 ns and 0.467 ns at ss in ``func``, tt hold +0.252 ns, SRAM hold
margin 0.235 ns (estimate), hold buffers 1.57%, utilisation 45.56%, 16 scan chains of 9,043 flops
flush.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-04 (v1.1)
     - release-05 (v1.2)
   * - Worst setup, ss / hold, ff
     - +0.299 / +0.128 ns
     - +0.299 / +0.128 ns
   * - Power at tt, workload run (estimate)
     - 134.94 mW
     - 134.94 mW
   * - Synthesised / placed cells
     - 47,341 / 55,400
     - 47,341 / 55,400
   * - Mutants, sign-off, all modules / control logic
     - 25 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - Mutants with the project's runs (``make mutant-bench``)
     - 25 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - Sign-off
     - OPEN (mutants)
     - OPEN (mutants, a tool row)

The picture of release-04 stands for this layout, which did not change.
