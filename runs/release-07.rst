release-07: the release run of release 1.4 (abcee7d)
=====================================================

``make signoff JOBS=8`` on a clean checkout of abcee7d (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3) and ECO 2 on ECO 1's
(``make eco2-final``: ``eco2/layout.tcl`` on release 1.3's ``5_2_route.odb``, then the flow's fill,
final report and GDS in the variant ``eco2``), extracted each of the three final layouts at ss, tt
and ff with the kit's rules, wrote the hand-off views and pictures from ECO 2's layout, ran the
sign-off command with ``--record`` on ECO 2's configuration, then the project's measurements on
ECO 2 and on releases 1.2 and 1.3, and the capture test on release 1.2's netlist. It took 57
minutes on eight threads and ended with exit 0.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_eco2.toml (ECO 2)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 471 s
   PASS  bench        18 of 18 items passed, 586 s
   PASS  slack        48 of 48 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 976 s
   PASS  equiv        6 of 6 items passed, 998 s
   PASS  lvs          11 of 11 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-eco2
   clock_report_shift_ss      clock_report: PASS (shift, ss)
   scan_flush                 scan_flush: PASS (16 chains, 9050 flops)
   scan_capture               scan_capture: PASS (all 180 gate faults detected by 64 patterns, 111 s)
   measure: all 16 checks pass

   make measure-before
   clock_report_shift_ss      exit 1: clock_report: FAIL (shift, ss) 1 limits missed, 0 faults of the tree
   measure: 1 of 15 checks failed (logs in build/measure)
   measure-before: measure fails on the lane tree's shift insertion at ss alone, as expected
   measure: 1 of 16 checks failed (logs in build/measure_eco1)
   measure-before: measure-eco1 fails on the lane tree's shift insertion at ss alone, as expected

   capture-before: release 1.2 shows none of its gate faults in capture

(Excerpts; every other check passed.) The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it. The base's and ECO 1's sign-off
configurations were not run: their last runs are the release run of release 1.3
(``runs/release-06.rst``), SIGNOFF OPEN for the base (mutants, a ``tool:`` row) and SIGNOFF PASS
for ECO 1. Neither layout is signed off now, since the project's clock report fails on both at
each corner's own extraction.

The three layouts rebuilt to the files of the working build: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3) and d657c6e4... (ECO 2); ECO 2's final netlist
3da8f354..., its synthesis netlist ECO 1's (0f1ee1bc...). The views rebuilt to the committed
ones (``rebuilt``).

Frozen check, against release 1.3
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added / cells_removed / cells_moved
     - 0 / 0 / 0
   * - cells_resized
     - 4: ``ctree_scan_clk_trunk0_0`` and ``trunk0_1``, ``clkinv_16`` to ``clkinv_8``;
       ``trunk1_0`` and ``trunk1_1``, ``clkinv_16`` to ``clkinv_4``; each at its origin
   * - nets_rerouted
     - 6: ``scan_clk``, the four trunk outputs, and one neighbour that the router moved

Kept: ports, pins, pin order, outline, placement and clock tree, with the four inverters as the
clock tree's only exception. The netlist is ECO 1's but for the four masters, so the chains are
release 1.3's: 16 chains of 9,050 flops, which flush.

The three trees, stage by stage
-------------------------------

``shift`` at ss with maximum rules, each tree's latest sink, from ``scan_clk`` (arrival in ns;
probe of the final layouts, ``runs/eco2-01.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - lane, 1.3
     - lane, 1.4
     - ``clk_fec``, 1.3
     - ``clk_fec``, 1.4
     - ``pclk``, 1.3
     - ``pclk``, 1.4
   * - first trunk inverter output
     - 
     - 
     - 0.476
     - 0.368
     - 0.438
     - 0.319
   * - root mux input
     - 0.256
     - 0.170
     - 0.594
     - 0.503
     - 0.511
     - 0.383
   * - root mux output
     - 0.871
     - 0.742
     - 0.892
     - 0.809
     - 0.795
     - 0.666
   * - latest sink
     - 3.535
     - 3.406
     - 2.817
     - 2.735
     - 2.823
     - 2.695

Before and after
----------------

Sign-off figures from release 1.3's release run and this one; project figures from
``make measure-eco1`` and ``make measure-eco2`` in this run, every timing figure at its corner's
own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (ECO 2)
   * - setup, ``func``, ss / tt / ff
     - +0.295 / +2.281 / +3.071 ns
     - +0.295 / +2.281 / +3.071 ns
   * - setup, ``shift``, ss
     - +17.819 ns
     - +17.819 ns
   * - hold, ``func`` and ``shift``, ss / tt / ff
     - +0.562 / +0.249 / +0.128 ns
     - +0.562 / +0.249 / +0.128 ns
   * - power at tt, workload run (estimate)
     - 134.92 mW
     - 134.92 mW
   * - lane tree, ``func``, ss / tt / ff: insertion / skew
     - 3.384 / 0.555, 1.903 / 0.331, 1.279 / 0.232 ns
     - 3.382 / 0.555, 1.902 / 0.331, 1.278 / 0.232 ns
   * - lane tree, ``shift``, ss / tt / ff
     - **3.535** / 0.555, 1.994 / 0.331, 1.344 / 0.232 ns
     - 3.406 / 0.555, 1.919 / 0.331, 1.291 / 0.232 ns
   * - ``clk_fec`` tree, ``func`` / ``shift``, ss
     - 2.312 / 2.817 ns, skew 0.042
     - 2.312 / 2.735 ns, skew 0.042
   * - ``pclk`` tree, ``func`` / ``shift``, ss
     - 2.353 / 2.823 ns, skew 0.078
     - 2.353 / 2.695 ns, skew 0.078
   * - hold at tt (project) / SRAM input margin at tt and ff (estimate)
     - +0.249 / 0.349 and 0.228 ns
     - +0.249 / 0.349 and 0.228 ns
   * - hold buffers / utilisation
     - 1.62% / 45.56%
     - 1.62% / 45.56%
   * - gate-enable faults seen by scan capture
     - 180 of 180
     - 180 of 180, 64 patterns
   * - clock pin slew at tt (sign-off)
     - 149.82 ps
     - 149.82 ps

The ECO's goals hold: no cell added or moved, setup +0.295 ns in ``func`` and +17.819 ns in
``shift`` at ss (at least 0.275 and 17.799), hold +0.128 ns at ff in both modes (at least 0.108),
power 134.92 mW (at most 139.0). The limits hold at every corner in both modes by the project's
clock report; the least margins are the lane tree's 0.094 ns of insertion in ``shift`` at ss and
0.045 ns of skew at ss.

Pictures
--------

``release-07.png`` is OpenROAD's ``save_image`` of ECO 2's final DEF with wires
(``flow/save_image.tcl``); ``release-07-close.png`` is the strip by the ``scan_clk`` pin, from
x 0 to 60 um and y 1,030 to 1,280 um, with the four resized inverters and the five nets on their
pins highlighted (``tools/eco1_image.tcl`` in ``openroad -gui``), both written by
``make eco2-image`` in this run.

.. figure:: release-07.png

   Routed layout of release 1.4, ECO 2 on release 1.3's layout (release run of release 1.4,
   abcee7d, ``make signoff``)

.. figure:: release-07-close.png

   The strip by the ``scan_clk`` pin with the four resized scan trunk inverters and the nets on
   their pins highlighted (release run of release 1.4)

Not run, and open
-----------------

- The base's and ECO 1's sign-off configurations (above).
- ``make check-views`` is not part of ``make signoff``; it passed on the working build of the same
  layout before the views were committed (9ac4488).
- The project's proof of equivalence against release 1.2 (``tb/equiv_eco1``) was not run again;
  ECO 2 changes no logic, and the sign-off's equiv and rtl checks pass on its netlist.
- The clock pin slew at tt is 0.18 ps under its limit at ``u_soft_fifo.g_word[13]``'s word flops,
  as in release 1.3.
- The base's mutant row (``tool:``), the cell count and the other open items of the README.
