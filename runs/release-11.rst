release-11: the release run of release 1.8 (7e74e34)
=====================================================

``make signoff JOBS=8`` on a clean checkout of 7e74e34 (``build/`` empty) rebuilt release 1.2's
layout from the RTL to GDS, ECO 1 on its routed database (release 1.3), ECO 2 on ECO 1's (release
1.4), the compact derivative from ECO 1's netlist (release 1.5), the 85 MHz grade from its own
synthesis (release 1.6), ECO 3 on the grade's routed database (release 1.7) and the respin from
its own synthesis (release 1.8, ``make respin-final``). It extracted each final layout at ss, tt
and ff with the kit's rules, wrote the hand-off views and pictures of ECO 2, the compact
derivative, the grade, ECO 3 and the respin, and ran the sign-off command with ``--record`` on
their five configurations in three lanes of four threads each, the respin's alone in one, beside
the project's measurements on the respin, on ECO 2, on releases 1.2 and 1.3, on the compact
derivative, the grade and ECO 3, the capture test on release 1.2's netlist, four views checks and
four pin file comparisons. It took 105 minutes (the layouts and views 23, the sign-off lanes 82) and ended with exit 0. Every step's log and exit
status are in ``build/release``.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   PASS  rebuilt      8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS demod_lane_respin: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7)
   PASS  frozen       10 of 10 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS demod_lane_eco3: 30 passed; not applicable: lock, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6)
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-respin
   utilization: PASS (75.55 % after the scan swap, 74 to 77 % wanted)
   port_registers: PASS 66 port registers within 150.0 um, farthest 62.1 um (s_data[19], ...); 257 path cells within 150.0 um, farthest 137.6 um (m_data[25], hold10866 (clkdlybuf4s25_2))
   scan_flush: PASS (16 chains, 9050 flops)
   scan_capture: PASS (all 176 gate faults detected by 64 patterns, 122 s)
   measure: all 17 checks pass

   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3)
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it. The record check wrote the respin's
first 19 figures to ``runs/signoff.csv``.

The seven layouts rebuilt to the files of the working builds: final DEF sha256 396c6c72...
(release 1.2), ab523c0c... (release 1.3), d657c6e4... (ECO 2, release 1.4), 0d03ee26... (the
compact derivative), b7ea9427... (the 85 MHz grade), 41c8f6f5... (ECO 3) and a44a0755... (the
respin), and the views equal the committed ones.

Outline, density and power
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7 (the grade's outline)
     - Release 1.8 (respin)
   * - Die
     - 1,585.62 x 2,268.48 um (3,596,947 um2)
     - 1,585.62 x 1,890.40 um (2,997,456 um2, 83.3%)
   * - Core height over width
     - 1.434
     - 1.194
   * - Synthesised cells (sign-off)
     - 47,349
     - 47,035
   * - Cells and macros over the core: synthesised / after the scan swap / routed with taps
     - 61.3% / 62.93% / 65.85%
     - 73.6% / 75.55% / 78.56%
   * - Routed cells with hold buffers and taps, over the rows outside the macros' keep-outs
     - 627,561 um2, 34.9%
     - 611,554 um2, 50.7%
   * - Hold buffers
     - 2.20% of cell area
     - 1.78%
   * - Signal wire (sign-off)
     - 2,305,120 um
     - 2,311,436 um
   * - Workload power at tt (goal at most 147.6 mW)
     - 143.27 mW
     - 141.93 mW
   * - Static IR drop, VDD / VSS (6.375 mW a macro)
     - 0.048% (0.86 mV)
     - 0.06% (1.04 mV) / 0.04% (0.79 mV)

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
     - +0.473 / +0.568
     - +2.452 / +0.246
     - +3.231 / +0.126
   * - ``shift`` setup / hold
     - +17.808 / +0.248
     - +21.492 / +0.246
     - +22.251 / +0.126

Worst slack by path class at ss (setup) and ff (hold) in ``func``, at each corner's own
extraction, beside release 1.7's (``make -j 4 respin-classes`` on the working build, whose final
DEF is this run's):

.. code-block:: text

   func ss.max (release 1.7, respin, difference):
        clk_fec: from port m_ready                       +0.591   +0.463  -0.128
        clk_fec: to port m_data[*]                       +0.260   +0.600  +0.340
        clk_fec: to port m_valid                         +0.636   +0.803  +0.167
        clk_lane: SRAM read to its flop                  +2.787   +2.382  -0.405
        clk_lane: from port s_data[*]                    +1.588   +0.926  -0.662
        clk_lane: from port s_valid                      +1.344   +0.812  -0.532
        clk_lane: register to register                   +0.967   +0.589  -0.378
        clk_lane: to port s_ready                        +1.284   +1.227  -0.057
        crossing clk_lane to clk_fec (11.1 ns bound)     +2.883   +5.491  +2.608
        pclk: to port prdata[*]                          +7.697   +7.745  +0.048
   func ff.min:
        clk_fec: register to register                    +0.178   +0.158  -0.020
        clk_lane: register into an SRAM                  +0.118   +0.126  +0.008
        clk_lane: register to register                   +0.131   +0.135  +0.004
        pclk: to port prdata[*]                          +1.568   +0.501  -1.067

The worst setup is on ``m_ready`` to the soft output register, whose repeaters the port path
rule holds at the pin while the FIFO's read multiplexer lies south (``runs/respin-01.rst``). The
sample input loses about 0.6 ns, because the intake's registers sit early in the lane tree
against its mean arrival, from which the input budget counts. Every class meets its budget.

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
     - 3.311 / 0.547
     - 1.846 / 0.340
     - 1.228 / 0.233
   * - lane, ``shift``
     - 3.438 / 0.547
     - 1.919 / 0.340
     - 1.278 / 0.233
   * - ``clk_fec``, ``func`` / ``shift``
     - 2.381 / 2.889, skew 0.051
     - 1.306 / 1.587
     - 0.875 / 1.058
   * - ``pclk``, ``func`` / ``shift``
     - 2.413 / 2.856, skew 0.042
     - 1.323 / 1.568
     - 0.885 / 1.045

The lane tree keeps 0.189 ns of insertion in ``func`` and 0.062 ns in ``shift`` at ss (release
1.7: 0.062 and 0.047 ns), and 0.053 ns of skew. The sign-off's clock pin slew at tt is
119.29 ps (``u_fft_fwd.u_t1.ahead[5]``), 30.7 ps under its limit. The SRAM inputs keep 0.346 ns
and 0.226 ns of extra hold at tt and ff, and the hold at tt is +0.246 ns by the project's script.

Not run
-------

The project's equivalence proofs to releases 1.0 and 1.2 were not run on the respin, whose ports
changed in release 1.7. The respin's equivalence proofs in ``make test`` pass, but they also
passed two planted changes (the ID constant, an inverted ``m_data`` bit), so they are not
evidence for those (integration notes, Known limitations). Nothing else that the release asks
was left out.
