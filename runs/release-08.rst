release-08: the release run of release 1.5 (46dd7d1)
=====================================================

``make signoff JOBS=8`` on a clean checkout of 46dd7d1 (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3) and ECO 2 on ECO 1's
(release 1.4), and laid out the compact derivative from ECO 1's netlist by the whole flow in
variant ``compact`` (``make compact-final``). It extracted each final layout at ss, tt and ff with
the kit's rules, wrote the hand-off views and pictures from ECO 2's layout and from the compact
derivative's, ran the sign-off command with ``--record`` on ECO 2's configuration and on the
compact derivative's, then the project's measurements on ECO 2, on releases 1.2 and 1.3 and on
the compact derivative, the capture test on release 1.2's netlist, the compact views' check and
the comparison of its pin file with release 1.4's. It took 90 minutes on eight threads and
ended with exit 0.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_compact.toml (the compact derivative)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  lvs          11 of 11 items passed, 837 s
   PASS  bench        18 of 18 items passed, 908 s
   PASS  equiv        6 of 6 items passed, 949 s
   PASS  electrical   19 of 19 items passed, 955 s
   PASS  slack        48 of 48 items passed, 956 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1278 s
   PASS  rtl          7 of 7 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-compact
   port_registers             port_registers: PASS 66 port registers within 150.0 um, farthest 52.5 um (s_data[17], u_intake.ib0_din\[17\]$_DFFE_PP_/D)
   clock_report_shift_ss      clock_report: PASS (shift, ss)
   scan_flush                 scan_flush: PASS (16 chains, 9050 flops)
   scan_capture               scan_capture: PASS (all 176 gate faults detected by 64 patterns, 97 s)
   measure: all 17 checks pass

   make measure-eco2
   measure: all 16 checks pass

   make measure-before
   measure-before: measure fails on the lane tree's shift insertion at ss alone, as expected
   measure-before: measure-eco1 fails on the lane tree's shift insertion at ss alone, as expected

   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS
   compact-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it.

The four layouts rebuilt to the files of the working build: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3), d657c6e4... (ECO 2, release 1.4) and 0d03ee26...
(the compact derivative); the compact derivative's final netlist is 78910a1e..., its synthesis
netlist ECO 1's (0f1ee1bc...). Both configurations' views rebuilt to the committed ones
(``rebuilt``).

The compact derivative
----------------------

Outline and utilisation, from the sign-off's placement figures and the project's utilisation
script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Compact derivative
   * - die
     - 1,585.62 x 3,160.64 um, 5,011,570 um2
     - 1,585.62 x 2,268.48 um, 3,596,947 um2 (at most 3,600,000; 71.8%)
   * - core height over width
     - 2.00
     - 1.434 (at least 1.0)
   * - synthesised cells and macros over the core
     - 43.9%
     - 61.3%
   * - cells and macros over the core after the scan swap (project script)
     - 45.56%
     - 62.93% (59 to 64% planned)
   * - cells, taps and macros over the core, routed (sign-off)
     - 
     - 65.43%
   * - placed cells / cell area (sign-off)
     - 55,395 / 589,877 um2
     - 55,305 / 582,340 um2

The three trees, at each corner's own extraction (``make measure-compact``), insertion / skew in
ns:

.. list-table::
   :header-rows: 1

   * - Tree, mode
     - ss
     - tt
     - ff
     - Limit
   * - lane, ``func``
     - 3.404 / 0.543
     - 1.878 / 0.287
     - 1.258 / 0.199
     - 3.5 / 0.6
   * - lane, ``shift``
     - 3.448 / 0.543
     - 1.905 / 0.287
     - 1.277 / 0.199
     - 3.5 / 0.6
   * - ``clk_fec``, ``func`` / ``shift``
     - 2.275 / 2.687, skew 0.014
     - 1.247 / 1.482, 0.008
     - 0.835 / 0.991, 0.005
     - 3.0 / 0.5
   * - ``pclk``, ``func`` / ``shift``
     - 2.396 / 2.741, skew 0.015
     - 1.314 / 1.510, 0.011
     - 0.882 / 1.009, 0.008
     - 3.0 / 0.5

The least margins are the lane tree's 0.052 ns of insertion in ``shift`` at ss and 0.057 ns of
skew at ss. The sign-off's clock pin slew at tt is 132.25 ps, 17.75 ps under its limit (release
1.4: 149.82 ps).

Port registers, from ``scripts/port_registers.tcl`` on the final layout: all 66 registers of the
sample input and soft output stand within 52.5 um of their pins (farthest ``s_data[17]``'s
``u_intake.ib0_din[17]``), against a limit of 150 um. On release 1.4's final layout the same
script finds 65 of the 66 beyond 150 um, up to 903.4 um (``s_data[31]``) and 390.1 um
(``m_data[29]``).

Scan: 16 chains of 9,050 flops flush on the routed netlist, and the capture test finds all 176
gate-enable faults of the derivative's 88 clock gate cells with 64 patterns. Release 1.4 has 90
gate cells (180 faults): the tree script copies an engine gate by the count and spread of its
sinks, and on the derivative's placement two gates need one copy fewer (``u_gate_derot`` and
``u_gate_ffi_c`` have two copies in release 1.4's final DEF and one in the derivative's).

Other figures, compact derivative against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (ECO 2)
     - Compact derivative
   * - setup, ``func``, ss / tt / ff
     - +0.295 / +2.281 / +3.071 ns
     - +0.455 / +2.418 / +3.185 ns
   * - setup, ``shift``, ss
     - +17.819 ns
     - +18.027 ns
   * - hold, ``func``, ss / tt / ff
     - +0.562 / +0.249 / +0.128 ns
     - +0.482 / +0.243 / +0.128 ns
   * - hold, ``shift``, ss
     - +0.562 ns
     - +0.563 ns
   * - hold at tt (project) / SRAM input margin at tt and ff (estimate)
     - +0.249 / 0.349 and 0.228 ns
     - +0.243 / 0.353 and 0.231 ns
   * - hold buffers
     - 1.62%
     - 1.94%
   * - power at tt, workload run (estimate)
     - 134.92 mW
     - 133.08 mW
   * - static IR drop per rail (estimate)
     - 0.045%
     - 0.072% (1.29 mV)
   * - signal wire length
     - 
     - 2.40 m
   * - DRC, LVS, antennas, router
     - clean
     - clean

Pictures
--------

``release-08.png`` is OpenROAD's ``save_image`` of the compact derivative's final DEF with wires
(``flow/save_image.tcl``), written by ``make compact-image`` in this run.

Not run, and open
-----------------

- The base's and ECO 1's sign-off configurations; their last runs are in ``runs/release-06.rst``,
  and both layouts fail the project's clock report (``make measure-before``).
- The project's proof of equivalence against release 1.2 (``tb/equiv_eco1``) was not run again;
  the compact derivative's placed netlist is proved equal to ECO 1's RTL in ``make test``
  (``compact-eqcheck``), and the sign-off's equiv and rtl checks pass on its final netlist.
- The band between the compact derivative's logic cap and its core's top (review finding CR-5),
  and grouping each soft FIFO word's flops (CR-3), were not tried.
- The base's mutant row (``tool:``), the cell count and the other open items of the README.
