release-04: the release run of v1.1 (bf514d4)
=============================================

``make signoff JOBS=8`` on a clean checkout of bf514d4 (``build/`` empty) rebuilt the lane from
the RTL to GDS with the clock gates of the power recovery, wrote the hand-off views, ran the
sign-off command with ``--record`` and then the project's measurement scripts. It took
42 minutes on eight threads, while the mutant proofs ran beside it on four.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
   SIGNOFF OPEN demod_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   measure: all 9 checks pass

The mutant check is the one open item; its row in ``signoff/pending`` gives the reason, and the
test plan (Verification, Mutants) each survivor. Every figure of this run equals that of the
earlier ``make signoff JOBS=8`` on the sources of c2df806 in the working tree (slack items,
power, drop, clock reports), whose layout inputs are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-03 (v1.0, bf40235)
     - release-04 (v1.1)
   * - Worst setup, ss
     - +0.518 ns
     - +0.299 ns (inside ``u_perbin``)
   * - Worst hold, ff
     - +0.124 ns (outputs in ``shift`` +0.345 ns)
     - +0.128 ns (outputs in ``shift`` +0.386 ns)
   * - Lane tree, ss, func / shift
     - 3.321 / 3.424 ns, skew 0.423 ns
     - 3.219 / 3.381 ns, skew 0.467 ns
   * - ``clk_fec`` and ``pclk`` trees, ss, shift
     - 2.695 and 2.495 ns
     - 2.786 and 2.734 ns
   * - Hold buffers
     - 1.52%
     - 1.57%
   * - Static drop, worst rail (estimate)
     - 0.052%
     - 0.045%
   * - Power at tt, workload run (estimate)
     - 154.42 mW
     - 134.94 mW, against the release goal of 139.0 mW
   * - Synthesised cells
     - 47,584
     - 47,341
   * - Placed cells, fill and taps aside
     - not recorded
     - 55,400
   * - Mutants, all modules / control logic
     - 26 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - Sign-off
     - PASS
     - OPEN (mutants)

The setup margin fell from 0.518 to 0.299 ns at ss: the worst path now runs inside the per-bin
stage, from ``u_perbin.u_ramp_mul.p_im[0]`` to ``u_perbin.u_coef_mul.prod_ir[23]``, whose two
flops hang below two copies of the per-bin gate. The capturing flop's clock arrives at 2.879 ns
and the launching flop's at 3.334 ns, so the path loses 0.455 ns to skew (the sign-off's
``timing/func/ss_100C_1v60/setup.rpt``). The ``shift`` insertion of ``clk_fec`` and ``pclk`` grew by 0.09 and 0.24 ns,
because ``scan_clk`` now reaches their muxes through the lane's trunk (``runs/cts-05.rst``); both
stay under 3.0 ns.

The picture (``release-04.png``) is OpenROAD's ``save_image`` of this run's final DEF, with
wires, through ``flow/save_image.tcl`` (``IMAGE_WIDTH=400 IMAGE_WIRES=1``).
