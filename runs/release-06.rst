release-06: the release run of release 1.3 (b5ec99a)
=====================================================

``make signoff JOBS=8`` on a clean checkout of b5ec99a (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, applied the ECO of release 1.3 to its routed database
(``make eco1-final``: ``eco/rtl.patch`` and ``eco/tests.patch`` on a copy of the sources, its
synthesis, ``eco/layout.tcl`` on release 1.2's ``5_2_route.odb``, then the flow's fill, final
report and GDS in the variant ``eco1``), wrote the hand-off views from the ECO's layout and its
pictures, ran the sign-off command with ``--record`` on both configurations, and then the
project's measurements on each and the capture test on release 1.2's netlist. It took 76
minutes on eight threads and ended with exit 0.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane.toml (release 1.2's layout, rebuilt)
   OPEN  mutants      1 of 2 items passed, 1602 s
   SIGNOFF OPEN demod_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   measure: all 9 checks pass

   signoff/demod_lane_eco1.toml (the ECO)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 507 s
   PASS  slack        48 of 48 items passed, 1245 s
   PASS  equiv        6 of 6 items passed, 1353 s
   PASS  lvs          11 of 11 items passed, 1362 s
   PASS  clocks       16 of 16 items passed, 1381 s
   PASS  gatesim      24 of 24 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS demod_lane_eco1: 30 passed; not applicable: lock, levels, faults, record
   measure: all 10 checks pass
   capture-before: release 1.2 shows none of its gate faults in capture

(Excerpts; every other check of both configurations passed.) The base configuration's record
and the ECO's are not applicable because the run wrote them (``--record``); the ECO's figures are
now in ``runs/signoff.csv`` under ``demod_lane_eco1``, and the base's are unchanged. The lock check
found no locked copy beside the clean checkout to compare with, so it was not applicable there;
``make test`` runs it on both configurations.

The base rebuilt to the same files as release 1.2: final DEF sha256 396c6c72..., synthesized
netlist 73edead1.... The ECO's final DEF (ab523c0c...) is the same file as the one the project's
working build made from the same inputs.

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 16: seven observation flops, two ``clkbuf_2`` (observation clocks of ``u_spec`` port 1 and
       ``u_sym`` port 0), one ``clkbuf_8`` (``u_sym`` port 1's macro clock), one ``buf_4`` on a
       700 um scan hop, five ``dlygate4sd1_1`` on new scan hops
   * - cells_removed
     - 21 (buffers that drove only the FIFO words' enables)
   * - cells_resized
     - 2,048 (the FIFO word flops, ``sedfxtp`` to ``sdfxtp`` of the same drive, in place)
   * - cells_moved
     - 0
   * - nets_rerouted
     - 2,799

Kept: ports, pins, pin order, outline, placement and clock tree, with the removed buffers, the
observation flops, the three clock buffers and ``u_sym.u_mem`` (whose port 1 clock pin moves to
the new buffer's net, its place unchanged) under ``except``. Metal-only: the test enable (the OR
of ``test_mode`` and ``scan_en`` takes ``scan_en`` on both inputs). Every other part changes base
layers.

Scan chains: 16 chains before and after. Lengths in chain order, release 1.2: 566, 569, 573, 569,
566, 566, 585, 566, 566, 566, 566, 566, 566, 566, 566, 521 (9,043 flops); release 1.3: 566, 569,
573, 569, 568, 567, 585, 566, 566, 566, 566, 566, 566, 568, 568, 521 (9,050). Each observation
flop follows its port's select flop; no chain end moved, and the flush passes every chain.

Before and after
----------------

Figures from the two configurations of this run (sign-off) and from ``make measure`` and
``make measure-eco1`` (project scripts, the flow's final SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rebuilt)
     - Release 1.3 (ECO)
   * - setup, ``func``, ss / tt / ff
     - +0.299 / +2.281 / +3.071 ns
     - +0.295 / +2.281 / +3.071 ns
   * - setup, ``shift``, ss / tt / ff
     - +17.823 / +21.037 / +21.991 ns
     - +17.819 / +21.039 / +21.992 ns
   * - hold, ``func``, ss / tt / ff
     - +0.571 / +0.249 / +0.128 ns
     - +0.562 / +0.249 / +0.128 ns
   * - hold, ``shift``, ss / tt / ff
     - +0.571 / +0.249 / +0.128 ns
     - +0.562 / +0.249 / +0.128 ns
   * - power at tt, workload run (estimate)
     - 134.94 mW
     - 134.92 mW
   * - registers / synthesized cells / placed cells
     - 9,043 / 47,341 / 55,400
     - 9,050 / 47,349 / 55,395
   * - lane tree at ss, ``func``: insertion / skew
     - 3.219 / 0.467 ns
     - 3.277 / 0.525 ns
   * - lane tree at ss, ``shift``: insertion
     - 3.381 ns
     - 3.439 ns
   * - ``clk_fec``, ``pclk`` trees at ss, ``func`` (``shift``)
     - 2.293, 2.270 ns (2.786, 2.734)
     - 2.290, 2.270 ns (2.784, 2.734)
   * - tt hold (project script) / SRAM hold margin (estimate)
     - +0.252 / 0.235 ns
     - +0.252 / 0.235 ns
   * - hold buffers / utilisation
     - 1.57% / 45.56%
     - 1.62% / 45.56%
   * - gate-enable faults seen by scan capture (FR-8)
     - 0 of 180 (``make capture-before``)
     - 180 of 180, 64 patterns
   * - mutants, sign-off, all modules / control logic
     - 25 of 30 (83.3%) / 18 of 20
     - 26 of 30 (86.7%) / 19 of 20
   * - sign-off
     - OPEN (mutants, a ``tool:`` row)
     - PASS

The ECO's goals hold: 16 cells added (at most 28), none moved, setup +0.295 ns in ``func`` and
+17.819 ns in ``shift`` at ss (at least 0.279 and 17.803), hold +0.128 ns at ff in both modes (at
least 0.108), power 134.92 mW (at most 139.0).

The capture test (``scripts/scan_flush.py --capture``) shifts 64 patterns into the ECO's final
netlist in Verilator, applies one capture edge with ``test_mode`` high and ``scan_en`` low, shifts
out and compares with the good machine, with each of the 90 gate cells' GATE pin stuck at 0 and
at 1: all 180 faults are detected. On release 1.2's final netlist it detects none, since every
gate is held open in capture and no scan flop stands behind a port gate.

Mutants, against release 1.2's draw
-----------------------------------

The two configurations draw from their own RTL. 47 of the 52 mutants of release 1.2's draw are
the same change in the ECO's draw (line numbers aside); mutants 28 to 31, 109 and 110 are other
changes, since the patched text moves the draw. Of the 47, the verdicts differ in three:

- 8, the test enable inverted at one FIFO word gate: proved equivalent on release 1.2 (the word
  kept its own enable), caught on the ECO, where the gate is the word's only enable.
- 25, ``u_sym`` port 0's select inverted, and 99 (control), ``u_intake.ib1_csb`` without reset:
  survivors on release 1.2, set aside on the ECO by the check's own analysis (a change only to
  an idle RAM's pins). On release 1.2 that analysis did not finish.

Survivors on the ECO: 1, 3, 24 and 26 over all modules and 95 in control logic, the same changes
and the same reasons as on release 1.2 (test plan, Mutants). The project's runs of release
1.2's four survivor patches on the patched copy (``make eco1-mutant-bench``) report all four;
mutant 25 fails all twelve top-level runs there, the ``test_mode`` run too, since the gates act
in that run.

Equivalence
-----------

The sign-off's equiv and rtl checks pass on the ECO netlist against the patched RTL. The
project's proof against release 1.2's RTL in ``func``, ``make -f tb/equiv_eco1/Makefile``, was
written and run after this release run, on the working build, whose ECO netlist is the same
file as the run's (sha256 0f1ee1bc...): release 1.2's soft FIFO against the patched FIFO alone,
EQUIVALENT in 33 s; release 1.2's RTL with the patched FIFO against the ECO's netlist, EQUIVALENT
in 19 s, at every port and macro pin with ``scan_en`` and ``test_mode`` at 0; the control against
release 1.0's RTL, NOT-EQUIVALENT at the seven gated macro clock pins. The whole netlist against
release 1.2's RTL in one job stopped undecided after 3,600 s with no difference found.

Pictures
--------

``release-06.png`` is OpenROAD's ``save_image`` of the ECO's final DEF, with wires
(``flow/save_image.tcl``, ``IMAGE_WIDTH=400 IMAGE_WIRES=1``); ``release-06-close.png`` is a close-up
of ``u_sym``'s port 1 gate, its observation flop and the macro's new clock buffer, highlighted
with the gate's output net and the new macro clock net (``tools/eco1_image.tcl`` in
``openroad -gui``), both written by ``make eco1-image`` in this run.

.. figure:: release-06-close.png

   ECO cells at ``u_sym``'s port 1 gate: the gate, its observation flop and the macro's new
   clock buffer, highlighted (release run of release 1.3)

Open
----

- The base's mutant check (a ``tool:`` row); the ECO's passes.
- With the sign-off's own parasitics the lane tree's insertion in ``shift`` is 3.507 ns on release
  1.2 and 3.535 ns on the ECO (limit 3.5 ns); the project's clock report, which reads the flow's
  one final SPEF at every corner, gives 3.381 and 3.439 ns (``runs/eco1-02.rst``).

After this run, the project's proof against release 1.2 (``tb/equiv_eco1/Makefile``) and a
project row of the pending list for the lane tree's ``shift`` insertion were added. Release 1.4
closed that row (``runs/release-07.rst``).
