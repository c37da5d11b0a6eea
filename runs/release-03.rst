release-03: the release run of v1.0 (bf40235)
=============================================

``make signoff JOBS=8`` on a clean checkout of bf40235 rebuilt the lane from the RTL to GDS with the
floorplan of cts-04 and the slew repair in the ECO, wrote the hand-off views, ran the sign-off
command with ``--record`` and then the project's measurement scripts. It took 28 minutes on
eight threads.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod_lane: 30 passed; not applicable: frozen, levels, faults, record
   measure: all 9 checks pass

.. list-table::
   :header-rows: 1

   * - Figure
     - release-02 (e2daf7a)
     - release-03
   * - Worst setup, ss
     - +0.050 ns
     - +0.518 ns
   * - Worst hold, ff (shift)
     - -0.141 ns (soft outputs, against 1.0 ns)
     - +0.124 ns (outputs +0.345 ns, against 0.5 ns)
   * - Lane tree, ss, func / shift
     - 3.58 / 3.94 ns, skew 0.68 ns
     - 3.321 / 3.424 ns, skew 0.423 ns
   * - ``clk_fec`` and ``pclk`` trees, ss, shift
     - 2.61 and 2.53 ns
     - 2.695 and 2.495 ns
   * - Hold buffers
     - 1.68%
     - 1.52%
   * - Power at tt (estimate)
     - 153 mW
     - 154.4 mW
   * - Synthesised standard cells
     - 47,947
     - 47,584
   * - Placed standard cells, fill and taps aside
     - 55,691
     - not recorded
   * - Sign-off
     - FAIL (slack, record)
     - PASS

The shift hold miss of release-02 went with the corrected port budgets, which hold the soft
outputs to their own 0.5 ns in shift. The lane tree met its limits with the floorplan change.
The earlier run (on the same layout, before the slew repair) failed only ``electrical``: four
pins at 1.109 ns of slew against 1 ns at ss, which the ECO now repairs.

The synthesised count of this run is the sign-off's ``synth_cells`` (``runs/signoff.csv`` as
committed in bf40235), which leaves out the eight macros. ``make synth`` on bf40235 gives the
same, 47,592 cells with the macros. On e2daf7a it gives 47,955, or 47,947 without the macros,
which is the release-02 column. The run recorded no count of the layout's cells, and its layout
is no longer kept, so the release-03 row of ``runs/runs.csv`` leaves ``std_cells`` open. That
column counts placed cells, fill and taps aside, for every layout and sign-off run. The 47,835
that the row gave before is no count of this run, and neither synthesis gives it.
