release-12: the release run of release 1.8 with the lane reset asserted at a clock edge (0f13f97)
=================================================================================================

``make signoff JOBS=8`` on a clean checkout of 0f13f97 (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3), ECO 2 on ECO 1's (release
1.4), the compact derivative (release 1.5), the 85 MHz grade (release 1.6), ECO 3 on the grade's
routed database (release 1.7) and the respin from its own synthesis (release 1.8), with the lane
reset's clocked assertion, the reset branch and the antenna ECO (``runs/respin-02.rst``). It
extracted each final layout at ss, tt and ff, wrote the views and pictures, and ran the sign-off
command with ``--record`` on the five configurations in three lanes of four threads, the respin's
alone in one, beside the project's measurements. It started at 05:02 and took 141 minutes
(the layouts and views 37, beside a CI run, the sign-off lanes 104), and ended with exit 0. Every step's log and exit
status are in ``build/release``.

An earlier run of a60027c, one commit before the antenna ECO, signed the respin off with one
failure, the antenna check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 2529 s
           fail nets: 1 nets break an antenna rule: net5593 on met4 at u_ffw_dl128.u_mem/din0[6]
           (ratio 1741.20, at most 400.00)
   SIGNOFF FAIL demod_lane_respin (not signed off): 28 passed; failed: antenna

That run was stopped once the fault was understood, and the other four sign-offs were not
waited for.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   PASS  rebuilt      8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS demod_lane_respin: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7)
   SIGNOFF PASS demod_lane_eco3: 30 passed; not applicable: lock, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6)
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-respin
   port_registers: PASS 66 port registers within 150.0 um, farthest 49.7 um (s_data[28], ...); 259 path cells within 150.0 um, farthest 127.5 um (m_valid, hold8503 (clkdlybuf4s50_1))
   reset_assert: PASS (func) ... setup 1.780 ns, hold 1.325 ns, ss
   reset_assert: PASS (func) ... setup 6.588 ns, hold 0.737 ns, tt
   reset_assert: PASS (func) ... setup 8.382 ns, hold 0.496 ns, ff
   scan_flush: PASS (16 chains, 9050 flops)
   scan_capture: PASS (all 176 gate faults detected by 64 patterns, 165 s)
   measure: all 20 checks pass

   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3)
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it.

The seven layouts rebuilt to the files of the working builds: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3), d657c6e4... (ECO 2, release 1.4), 0d03ee26... (the
compact derivative), b7ea9427... (the 85 MHz grade), 41c8f6f5... (ECO 3) and 652ed251... (the
respin), and the views equal the committed ones.

The reset measurement's bad input, release 1.7's layout, fails as it must (``make
measure-respin-bad``, run with the same files after this run):

.. code-block:: text

   reset_assert  reset_assert: FAIL (func) the lane reset synchroniser is cleared by rst_n without a
                 clock (2 pins, e.g. u_clk_rst.u_rsync_lane.stage[0]$_DFF_PN0_/RESET_B), so the reset
                 reaches u_coef.u_mem between edges, tt
   measure: all 13 checks fail on their planted miss

Outline, density and power
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.8 first laid out (7e74e34, runs/release-11.rst)
     - Release 1.8 (this run)
   * - Die
     - 1,585.62 x 1,890.40 um (2,997,456 um2)
     - the same
   * - Synthesised cells (sign-off)
     - 47,035
     - 47,095
   * - Cells and macros over the core: synthesised / after the scan swap / routed with taps
     - 73.6% / 75.55% / 78.56%
     - 73.6% / 75.55% / 78.48%
   * - Hold buffers
     - 1.78% of cell area
     - 1.77%
   * - Signal wire (sign-off)
     - 2,311,436 um
     - 2,229,350 um
   * - Workload power at tt (goal at most 147.6 mW)
     - 141.93 mW
     - 141.46 mW
   * - Static IR drop, VDD / VSS (6.375 mW a macro)
     - 0.06% (1.04 mV) / 0.04% (0.79 mV)
     - 0.08% (1.39 mV) / 0.04% (0.79 mV)

Timing
------

The sign-off's worst slack at each corner, in ns:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - ss
     - tt
     - ff
   * - ``func`` setup / hold
     - +0.269 / +0.549
     - +2.270 / +0.237
     - +3.088 / +0.120
   * - ``shift`` setup / hold
     - +18.045 / +0.549
     - +21.092 / +0.237
     - +22.025 / +0.120

Worst slack by path class at ss (setup) in ``func``, at each corner's own extraction, beside
release 1.7's (``make -j 4 respin-classes`` in the checkout of this run, after it):

.. code-block:: text

   func ss.max (release 1.7, respin, difference):
        clk_fec: from port m_ready                       +0.591   +0.339  -0.252
        clk_fec: to port m_data[*]                       +0.260   +0.265  +0.005
        clk_fec: to port m_valid                         +0.636   +0.521  -0.115
        clk_lane: SRAM read to its flop                  +2.787   +2.593  -0.194
        clk_lane: from port s_data[*]                    +1.588   +1.235  -0.353
        clk_lane: from port s_valid                      +1.344   +0.714  -0.630
        clk_lane: register to register                   +0.967   +0.426  -0.541
        clk_lane: to port s_ready                        +1.284   +1.380  +0.096
        reset pins (11.1 ns bound)                      +10.308  +10.048  -0.260

The worst setup at ss, on the soft output, is 0.204 ns below the first layout's (+0.473 ns);
every path class meets its budget. The lane reset's assertion, timed through the clear arcs by
the project's measurement, settles at ``u_coef`` with 1.780 ns to spare at ss (the port gate's
enable) and keeps at least 0.496 ns of hold at ff.

Clock trees
-----------

``make measure-respin``, each corner at its own extraction (insertion / skew in ns):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Tree, mode
     - ss
     - tt
     - ff
   * - lane, ``func``
     - 3.283 / 0.530
     - 1.836 / 0.338
     - 1.243 / 0.287
   * - lane, ``shift``
     - 3.369 / 0.530
     - 1.885 / 0.338
     - 1.278 / 0.287
   * - ``clk_fec``, ``func`` / ``shift``
     - 2.425 / 2.850, skew 0.062
     - 1.323 / 1.560
     - 0.882 / 1.041
   * - ``pclk``, ``func`` / ``shift``
     - 2.375 / 2.787, skew 0.019
     - 1.298 / 1.529
     - 0.866 / 1.018

The lane tree keeps 0.217 ns of insertion in ``func`` and 0.131 ns in ``shift`` at ss (first
layout: 0.189 and 0.062 ns), and 0.070 ns of skew. The sign-off's clock pin slew at tt is
119.64 ps. The SRAM inputs keep 0.337 ns and 0.220 ns of extra hold at tt and ff, and the hold at
tt is +0.237 ns by the project's script.

Not run
-------

The project's equivalence proofs to releases 1.0 and 1.2 were not run on the respin, whose ports
changed in release 1.7. The respin's equivalence proofs in ``make test`` pass, with the blind
spot stated in the integration notes (Known limitations). Nothing else that the release asks was
left out.
