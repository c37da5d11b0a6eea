release-10: the release run of release 1.7 (e07e02d)
=====================================================

``make signoff JOBS=8`` on a clean checkout of e07e02d (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3), ECO 2 on ECO 1's (release
1.4), the compact derivative from ECO 1's netlist (release 1.5), the 85 MHz grade from its own
synthesis (release 1.6) and ECO 3 on the grade's routed database (release 1.7,
``make eco3-final``). It extracted each final layout at ss, tt and ff with the kit's rules, wrote
the hand-off views and pictures of ECO 2, the compact derivative, the grade and ECO 3, and ran
the sign-off command with ``--record`` on the configurations of ECO 2, the compact derivative,
the grade and ECO 3, two at a time on six threads each, beside the project's measurements on ECO
2, on releases 1.2 and 1.3, on the compact derivative, the grade and ECO 3, the capture test on
release 1.2's netlist, three views checks and three pin file comparisons. It took 87 minutes
(the layouts and views 19, the sign-off lanes 68) and ended with exit 0. Every step's log and
exit status are in ``build/release``.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  equiv        6 of 6 items passed, 1281 s
   PASS  slack        48 of 48 items passed, 1306 s
   PASS  bench        18 of 18 items passed, 1477 s
   PASS  power        5 of 5 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1603 s
   PASS  lvs          11 of 11 items passed, 1725 s
   PASS  mutants      2 of 2 items passed, 1780 s
   PASS  rtl          7 of 7 items passed, 1916 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS demod_lane_eco3: 30 passed; not applicable: lock, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6)
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-eco3
   port_registers: PASS 66 port registers within 150.0 um, farthest 96.0 um (m_data[12], ...); 189 path cells within 150.0 um, farthest 149.8 um (m_data[12], output510 (buf_6))
   scan_flush: PASS (16 chains, 9050 flops)
   scan_capture: PASS (all 178 gate faults detected by 64 patterns, 161 s)
   measure: all 17 checks pass

   make measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS (compact derivative, the grade, ECO 3)
   compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The commits after e07e02d change records and documents,
and the wording of the frozen table's reason in ``signoff/demod_lane_eco3.toml``, which the run
printed as it stood at e07e02d (it named 30 port nets; two of the 30 changed nets are the pair's
input nets). The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it. The record check wrote ECO 3's first
19 figures to ``runs/signoff.csv``.

The six layouts rebuilt to the files of the working build: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3), d657c6e4... (ECO 2, release 1.4), 0d03ee26... (the
compact derivative), b7ea9427... (the 85 MHz grade) and 41c8f6f5... (ECO 3), and the views equal
the committed ones.

The frozen table
----------------

Against release 1.6's final DEF (``build/demod_lane_85mhz/final/demod_lane.def``, rebuilt in the
same run):

.. code-block:: text

   base_layers  pass  0 changes          pins         pass  0 changes
   pin_order    pass  0 changes          outline      pass  0 changes
   ports        pass  0 changes          clock_tree   pass  0 changes
   layer/via3   pass  0 changes          layer/met4   pass  0 changes
   layer/via4   pass  0 changes          layer/met5   pass  0 changes
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0);
          nets_rerouted 31 (at most 31); power_mw 143.27 (at most 147.6)

The sign-off counts 31 rerouted nets: the 30 changed nets, which alone differ in the DEFs' net
sections, and the metal fill, redone after routing, which differs in 12 met3 fill shapes beside
the pins. An XOR of the two GDS files over every layer and datatype (``runs/eco3-02.rst``) finds
mcon, met1, via, met2, via2, met3 and the met3 fill changed, and li1, via3, met4, via4, met5 and
every other layer unchanged. So the masks that change are mcon, met1, via, met2, via2 and met3.

Soft output before and after
----------------------------

``make -j 4 eco3-compare`` on this run's build (its 20 reports equal the working build's), slack
in ns at each corner's own extraction, release 1.6 / ECO 3. Worst over ``m_data[31:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, ss
     - +0.435 (``m_data[31]``) / +0.260 (``m_data[19]``)
     - +2.414 (``m_data[0]``) / +2.581 (``m_data[15]``)
   * - ``func``, tt
     - +2.350 (``m_data[29]``) / +2.180 (``m_data[7]``)
     - +0.967 (``m_data[0]``) / +1.017 (``m_data[15]``)
   * - ``func``, ff
     - +3.160 (``m_data[22]``) / +3.033 (``m_data[7]``)
     - +0.426 (``m_data[0]``) / +0.458 (``m_data[15]``)
   * - ``shift``, ss
     - +38.422 (``m_data[31]``) / +38.241 (``m_data[19]``)
     - +2.173 (``m_data[0]``) / +2.346 (``m_data[15]``)
   * - ``shift``, tt
     - +40.357 (``m_data[29]``) / +40.184 (``m_data[7]``)
     - +0.708 (``m_data[0]``) / +0.762 (``m_data[15]``)
   * - ``shift``, ff
     - +41.034 (``m_data[22]``) / +40.905 (``m_data[7]``)
     - +0.290 (``m_data[0]``) / +0.322 (``m_data[15]``)

By bit, with the cell that drives the pin. A pin now carries another register's path
(``runs/eco3-02.rst``), so its slack moves by the difference between the two paths as well as by
the longer net; bits 30 and 31 are unchanged but for extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 26 17 17 17 17

   * - Bit
     - Driver
     - Setup, ``func`` ss
     - Hold, ``func`` ff
     - Setup, ``shift`` ss
     - Hold, ``shift`` ff
   * - 0
     - ``hold8331`` / ``hold8333``
     - +1.227 / +0.521
     - +0.426 / +0.672
     - +39.214 / +38.502
     - +0.290 / +0.536
   * - 1
     - ``hold8305`` / ``hold8303``
     - +1.074 / +0.473
     - +0.530 / +0.725
     - +39.061 / +38.454
     - +0.393 / +0.589
   * - 2
     - ``hold8317`` / ``hold8339``
     - +1.137 / +0.561
     - +0.514 / +0.664
     - +39.123 / +38.542
     - +0.378 / +0.529
   * - 3
     - ``hold8315`` / ``hold8301``
     - +1.113 / +0.454
     - +0.519 / +0.655
     - +39.100 / +38.435
     - +0.382 / +0.520
   * - 4
     - ``output517`` / ``output517``
     - +0.684 / +0.476
     - +0.582 / +0.646
     - +38.670 / +38.457
     - +0.445 / +0.511
   * - 5
     - ``hold8293`` / ``hold8319``
     - +1.071 / +0.464
     - +0.533 / +0.662
     - +39.058 / +38.445
     - +0.396 / +0.527
   * - 6
     - ``hold8283`` / ``hold8309``
     - +1.154 / +0.489
     - +0.521 / +0.707
     - +39.140 / +38.470
     - +0.384 / +0.572
   * - 7
     - ``hold8299`` / ``hold8323``
     - +1.134 / +0.277
     - +0.521 / +0.785
     - +39.120 / +38.258
     - +0.384 / +0.650
   * - 8
     - ``hold8289`` / ``hold8297``
     - +0.450 / +0.396
     - +0.701 / +0.667
     - +38.436 / +38.377
     - +0.565 / +0.532
   * - 9
     - ``output522`` / ``hold8311``
     - +0.767 / +0.501
     - +0.559 / +0.646
     - +38.753 / +38.482
     - +0.423 / +0.511
   * - 10
     - ``hold8307`` / ``hold8327``
     - +1.075 / +0.443
     - +0.507 / +0.653
     - +39.062 / +38.424
     - +0.370 / +0.518
   * - 11
     - ``hold8291`` / ``hold8295``
     - +0.615 / +0.587
     - +0.609 / +0.616
     - +38.602 / +38.568
     - +0.472 / +0.481
   * - 12
     - ``output494`` / ``hold8313``
     - +1.121 / +0.462
     - +0.509 / +0.721
     - +39.108 / +38.443
     - +0.373 / +0.586
   * - 13
     - ``output495`` / ``hold8321``
     - +0.892 / +0.490
     - +0.563 / +0.642
     - +38.879 / +38.471
     - +0.427 / +0.507
   * - 14
     - ``hold8335`` / ``hold8325``
     - +0.696 / +0.380
     - +0.589 / +0.724
     - +38.683 / +38.361
     - +0.452 / +0.589
   * - 15
     - ``hold8333`` / ``hold8331``
     - +0.624 / +1.106
     - +0.647 / +0.458
     - +38.610 / +39.087
     - +0.510 / +0.322
   * - 16
     - ``hold8303`` / ``hold8305``
     - +0.578 / +0.989
     - +0.694 / +0.555
     - +38.564 / +38.970
     - +0.557 / +0.420
   * - 17
     - ``hold8339`` / ``hold8317``
     - +0.676 / +1.038
     - +0.635 / +0.543
     - +38.662 / +39.019
     - +0.498 / +0.408
   * - 18
     - ``hold8301`` / ``hold8315``
     - +0.543 / +1.003
     - +0.632 / +0.549
     - +38.530 / +38.984
     - +0.495 / +0.413
   * - 19
     - ``hold8337`` / ``hold8337``
     - +0.673 / +0.260
     - +0.633 / +0.686
     - +38.659 / +38.241
     - +0.496 / +0.551
   * - 20
     - ``hold8319`` / ``hold8293``
     - +0.582 / +0.951
     - +0.630 / +0.565
     - +38.568 / +38.932
     - +0.493 / +0.430
   * - 21
     - ``hold8309`` / ``hold8283``
     - +0.610 / +1.039
     - +0.675 / +0.553
     - +38.596 / +39.020
     - +0.539 / +0.418
   * - 22
     - ``hold8323`` / ``hold8299``
     - +0.611 / +1.038
     - +0.698 / +0.549
     - +38.598 / +39.019
     - +0.562 / +0.414
   * - 23
     - ``hold8297`` / ``hold8289``
     - +0.611 / +0.340
     - +0.613 / +0.732
     - +38.598 / +38.320
     - +0.477 / +0.597
   * - 24
     - ``hold8311`` / ``output522``
     - +0.588 / +0.677
     - +0.625 / +0.583
     - +38.574 / +38.658
     - +0.488 / +0.448
   * - 25
     - ``hold8327`` / ``hold8307``
     - +0.535 / +0.909
     - +0.637 / +0.548
     - +38.522 / +38.890
     - +0.501 / +0.413
   * - 26
     - ``hold8295`` / ``hold8291``
     - +0.690 / +0.571
     - +0.589 / +0.620
     - +38.677 / +38.551
     - +0.452 / +0.485
   * - 27
     - ``hold8313`` / ``output494``
     - +0.549 / +1.023
     - +0.696 / +0.536
     - +38.536 / +39.004
     - +0.559 / +0.401
   * - 28
     - ``hold8321`` / ``output495``
     - +0.583 / +0.781
     - +0.620 / +0.587
     - +38.569 / +38.762
     - +0.483 / +0.452
   * - 29
     - ``hold8325`` / ``hold8335``
     - +0.444 / +0.628
     - +0.705 / +0.606
     - +38.430 / +38.609
     - +0.568 / +0.471
   * - 30
     - ``hold8329`` / ``hold8329``
     - +0.823 / +0.821
     - +0.575 / +0.574
     - +38.809 / +38.802
     - +0.438 / +0.439
   * - 31
     - ``rebuffer739`` / ``rebuffer739``
     - +0.435 / +0.426
     - +0.626 / +0.628
     - +38.422 / +38.407
     - +0.490 / +0.493

Every other path class stays within 0.02 ns of release 1.6 in both modes, setup at ss and hold
at ff (``scripts/compare_classes.py``; the largest move is the reset pins' -0.016 ns in
``shift``). The sign-off's worst slacks, which for setup in ``func`` are the soft output's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - ECO 3
   * - setup, ``func``, ss / tt / ff
     - +0.431 / +2.345 / +3.155 ns
     - +0.255 / +2.174 / +3.028 ns
   * - setup, ``shift``, ss / tt / ff
     - +17.824 / +21.151 / +22.050 ns
     - +17.824 / +21.154 / +22.052 ns
   * - hold, ``func``, ss / tt / ff
     - +0.544 / +0.235 / +0.118 ns
     - +0.544 / +0.235 / +0.118 ns
   * - hold, ``shift``, ss / tt / ff
     - +0.511 / +0.235 / +0.118 ns
     - +0.522 / +0.235 / +0.118 ns
   * - lane tree, ss, ``func`` / ``shift`` (project)
     - 3.433 / 3.454 ns, skew 0.547 ns
     - 3.438 / 3.453 ns, skew 0.547 ns
   * - ``clk_fec`` tree, ss, ``func`` / ``shift`` (project)
     - 2.424 / 2.834 ns
     - 2.442 / 2.840 ns
   * - clock pin slew at tt
     - 120.40 ps
     - 120.40 ps
   * - power at tt, workload run (estimate)
     - 143.27 mW
     - 143.27 mW
   * - static IR drop (estimate)
     - 0.048% (0.86 mV)
     - 0.048% (0.86 mV)

Pictures: ``runs/release-10.png`` (the whole layout) and ``runs/release-10-close.png`` (the west
edge from 860 to 1,000 um, with the 30 reconnected cells and the 30 rerouted nets highlighted),
both from this run's ECO 3 layout (``make eco3-image``).

Not run
-------

The base's and ECO 1's configurations were not signed off in this run (their last whole runs
are in ``runs/release-06.rst`` and ``runs/release-07.rst``); their layouts were rebuilt, and
releases 1.2 and 1.3 measured. The project's proofs against v1.0 and v1.2
(``tb/equiv_v10``, ``tb/equiv_eco1``) and its mutant proofs were not run for release 1.7,
whose ports differ from those releases'. The fresh review of ECO 3 saw the plan and the patches,
not this layout.
