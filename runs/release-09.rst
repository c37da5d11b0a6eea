release-09: the release run of release 1.6 (b11deff)
=====================================================

``make signoff JOBS=8`` on a clean checkout of b11deff (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3), ECO 2 on ECO 1's (release
1.4) and the compact derivative from ECO 1's netlist (release 1.5), and synthesised and laid out
the 85 MHz grade in variant ``85mhz`` (``make 85mhz-final``). It extracted each final layout at
ss, tt and ff with the kit's rules, wrote the hand-off views and pictures of ECO 2, the compact
derivative and the grade, ran the sign-off command with ``--record`` on the configurations of
ECO 2, the compact derivative and the grade, then the project's measurements on ECO 2, on
releases 1.2 and 1.3, on the compact derivative and on the grade, the capture test on release
1.2's netlist, both derivatives' views checks and the comparison of their pin files with release
1.4's. It took 147 minutes on eight threads and ended with exit 0.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_85mhz.toml (the 85 MHz grade)
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  placement    4 of 4 items passed, 398 s
   PASS  bench        18 of 18 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 684 s
   PASS  slack        48 of 48 items passed, 769 s
   PASS  clocks       16 of 16 items passed, 1136 s
   PASS  routing      6 of 6 items passed, 1180 s
   PASS  power        5 of 5 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  lvs          11 of 11 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  rtl          7 of 7 items passed, 1768 s
   PASS  drc          3 of 3 items passed, 1804 s
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-85mhz
   port_registers: PASS 66 port registers within 150.0 um, farthest 59.4 um (s_data[28], ...); 189 path cells within 150.0 um, farthest 117.9 um (m_data[27], output510 (buf_6))
   hold_tt: PASS (func) worst hold slack 0.235 ns at tt, limit >= 0
   scan_capture: PASS (all 178 gate faults detected by 64 patterns, 112 s)
   measure: all 17 checks pass

   make measure-compact
   measure: all 17 checks pass

   make measure-eco2
   measure: all 16 checks pass

   make measure-before
   measure-before: measure fails on the lane tree's shift insertion at ss alone, as expected
   measure-before: measure-eco1 fails on the lane tree's shift insertion at ss alone, as expected

   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS   (compact derivative, then the grade)
   compact-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)
   85mhz-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it. The record check wrote the grade's
first 19 figures to ``runs/signoff.csv``.

The five layouts rebuilt to the files of the working build: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3), d657c6e4... (ECO 2, release 1.4), 0d03ee26... (the
compact derivative) and b7ea9427... (the 85 MHz grade, layout 7 of ``runs/85mhz-02.rst``). The
grade's synthesised netlist equals ECO 1's byte for byte (md5 e3c64cf9...), and its views equal
the committed ones.

The grade's constraints
-----------------------

``constraints/demod_lane_85mhz.sdc`` differs from the lane's in two lines:

.. code-block:: text

   21c21
   <   create_clock -name clk_lane -period 12.5 [get_ports clk_lane]
   ---
   >   create_clock -name clk_lane -period 11.764 [get_ports clk_lane]
   24c24
   <   set_clock_uncertainty -setup 0.375 [get_clocks clk_lane]
   ---
   >   set_clock_uncertainty -setup 0.353 [get_clocks clk_lane]

Its ``design.json`` (``build/85mhz/design.json``, written by ``make 85mhz-tree``) gives
``clk_lane`` 11.764 ns and this SDC, and the sign-off's bench ran at that period
(``run coef_apb, clk_lane 11.764 ns``).

Worst paths by class
--------------------

Setup slack at ss in ``func`` on each corner's own extraction, by ``scripts/path_classes.tcl``,
in ns: release 1.5's layout timed at 80 MHz and at the grade's 11.764 ns (before closure), and the
grade's layout at 11.764 ns (after).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Release 1.5 at 12.5 ns
     - Release 1.5 at 11.764 ns
     - Grade at 11.764 ns
   * - ``clk_lane`` register to register
     - +0.624
     - -0.090
     - +0.967
   * - SRAM read to its flop (half cycle)
     - +2.981
     - +2.635
     - +2.785
   * - register into an SRAM
     - +5.611
     - +4.875
     - +4.767
   * - ``s_valid`` to ``s_ready``'s register
     - +0.956
     - +0.242
     - +1.345
   * - ``s_data`` to its registers
     - +1.555
     - +0.841
     - +1.588
   * - ``s_ready`` register to pin
     - +1.968
     - +1.254
     - +1.284
   * - soft output (``m_data``), ``clk_fec``
     - +0.448
     - +0.448
     - +0.435
   * - ``m_ready``, ``clk_fec``
     - +0.681
     - +0.681
     - +0.593
   * - APB outputs (``prdata``), ``pclk``
     - +7.859
     - +7.859
     - +7.697
   * - crossings, least (11.1 ns bound)
     - +5.167
     - +5.167
     - +2.883
   * - ``scan_in`` (11.1 ns bound)
     - +5.069
     - +5.069
     - +4.473

The worst paths after closure:

.. code-block:: text

   clk_lane register to register  +0.967  u_ffi_dl64.dout1[0]$_DFF_P_/Q -> u_fft_inv.u_s64.u_bf.y_re[7]$_DFF_P_/D
   soft output                    +0.435  u_soft_fifo.m_data[31]$_DFFE_PP0P_/Q -> m_data[31]
   crossing clk_lane to clk_fec   +2.883  u_clk_rst.u_rsync_lane.stage[1]$_DFF_PN0_/Q -> u_soft_fifo.u_lane_up.stage[0]$_DFF_PP0_/D

Before closure, at 11.764 ns, release 1.5's worst ``clk_lane`` path was
``u_fft_inv.u_t1.u_rom.cos_q[12]`` to ``u_fft_inv.u_t1.u_mul.prod_rr[23]`` (-0.090 ns). The test
ports carry no path in ``func``: ``test_mode`` and ``scan_en`` are held by case analysis and
``scan_out`` is constant.

The 85 MHz grade
----------------

The grade keeps the compact derivative's outline: die 1,585.62 x 2,268.48 um (3,596,947 um2),
core height over width 1.434, cells and macros over the core 62.93% after the scan swap and
65.85% routed with taps (the sign-off), 55,325 placed cells on 597,537 um2. Its pin file equals
release 1.4's byte for byte (``make 85mhz-pins``).

The three trees, at each corner's own extraction (``make measure-85mhz``), insertion / skew in
ns:

.. list-table::
   :header-rows: 1

   * - Tree, mode
     - ss
     - tt
     - ff
     - Limit
   * - lane, ``func``
     - 3.433 / 0.547
     - 1.932 / 0.365
     - 1.294 / 0.259
     - 3.5 / 0.6
   * - lane, ``shift``
     - 3.454 / 0.547
     - 1.947 / 0.365
     - 1.304 / 0.259
     - 3.5 / 0.6
   * - ``clk_fec``, ``func`` / ``shift``
     - 2.424 / 2.834, skew 0.026
     - 1.329 / 1.563, 0.018
     - 0.888 / 1.043, 0.014
     - 3.0 / 0.5
   * - ``pclk``, ``func`` / ``shift``
     - 2.401 / 2.760, skew 0.013
     - 1.319 / 1.525, 0.010
     - 0.886 / 1.019, 0.007
     - 3.0 / 0.5

The least margins are the lane tree's 0.046 ns of insertion in ``shift`` at ss and 0.053 ns of
skew at ss. The sign-off's clock pin slew at tt is 120.40 ps, 29.6 ps under its limit.

Other figures, the grade against the compact derivative (release 1.5, ``runs/release-08.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative, 12.5 ns
     - 85 MHz grade, 11.764 ns
   * - setup, ``func``, ss / tt / ff
     - +0.455 / +2.418 / +3.185 ns
     - +0.431 / +2.345 / +3.155 ns
   * - setup, ``shift``, ss / tt / ff
     - +18.027 ns at ss
     - +17.824 / +21.151 / +22.050 ns
   * - hold, ``func``, ss / tt / ff
     - +0.482 / +0.243 / +0.128 ns
     - +0.544 / +0.235 / +0.118 ns
   * - hold, ``shift``, ss / tt / ff
     - +0.563 ns at ss
     - +0.511 / +0.235 / +0.118 ns
   * - hold at tt (project) / SRAM input margin at tt and ff (estimate)
     - +0.243 / 0.353 and 0.231 ns
     - +0.235 / 0.335 and 0.218 ns
   * - hold buffers
     - 1.94%
     - 2.20%
   * - port registers / port path cells, farthest from the pin
     - 52.5 um / 424.7 um
     - 59.4 um / 117.9 um (limit 150 um)
   * - power at tt, workload run (estimate)
     - 133.08 mW
     - 143.27 mW (goal at most 147.6), of which the clock 19.59 and the SRAMs 72.43 mW
   * - static IR drop per rail (estimate)
     - 0.072% (1.29 mV), 6 mW a macro
     - 0.048% (0.86 mV), 6.375 mW a macro
   * - signal wire length
     - 2.40 m
     - 2.30 m, met1 to met4
   * - mutants (the sign-off's, on the grade's bench)
     - pass
     - 26 of 30 (86.7%), 19 of 20 (95%)
   * - DRC, LVS, antennas, router
     - clean
     - clean

Scan: 16 chains of 9,050 flops flush on the routed netlist, and the capture test finds all 178
gate-enable faults of the grade's 89 clock gate cells with 64 patterns. The tree script copies an
engine gate by the count and spread of its sinks, so the count differs from release 1.4's 90 and
release 1.5's 88.

Every bad input of ``make measure-85mhz-bad`` fails on its planted miss (12 of 12), the port path
rule's among them (the cell that drives ``m_valid``'s pin moved 0.5 mm: 1 of 189 path cells
beyond 150 um). That run used the working build's layout, which the release run rebuilt to the
same DEF.

Pictures
--------

``release-09.png`` is OpenROAD's ``save_image`` of the grade's final DEF with wires
(``flow/save_image.tcl``), written by ``make 85mhz-image`` in this run.

Not run, and open
-----------------

- The base's and ECO 1's sign-off configurations; their last runs are in ``runs/release-06.rst``,
  and both layouts fail the project's clock report (``make measure-before``).
- The project's proof of equivalence against release 1.2 (``tb/equiv_eco1``) was not run again;
  the grade's placed netlist is proved equal to its RTL in ``make test`` (``85mhz-eqcheck``), and
  the sign-off's equiv and rtl checks pass on its final netlist.
- The path-class figures are the project's report at ss in ``func``; ``shift`` and the other
  corners are covered by the sign-off's slack check, whose worst figures are above.
- Grouping each soft FIFO word's flops (CR-3) and a lower die (CR-5) were not tried; the words are
  the grade's latest lane tree sinks.
- The base's mutant row (``tool:``), the cell count and the other open items of the README.
