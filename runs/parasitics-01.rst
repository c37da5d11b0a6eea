parasitics-01: every corner on its own extraction
==================================================

Up to release 1.3 the project's timing scripts (clock report, hold at tt, SRAM input margin) read
one SPEF, the flow's final extraction with the platform's typical rules, at ss, tt and ff alike.
The sign-off extracts each corner afresh with the kit's OpenRCX rules (maximum at ss, nominal at
tt, minimum at ff) and the cut resistances of the kit's technology LEF. At ss the typical rules
understate the clock wires, so the project's clock report gave the lane tree 3.381 ns of
insertion in ``shift`` on release 1.2 and 3.439 ns on release 1.3, while the sign-off's
parasitics give 3.507 and 3.535 ns, over the 3.5 ns limit on both.

Fix
---

``scripts/extract_corner.tcl`` extracts one corner of a final DEF as the sign-off does, and
``measure.mk`` keeps the three corners of each final layout in
``build/parasitics/{base,eco1,eco2}/{max,nom,min}.spef``, redone when the DEF, the rules, the LEFs
or the scripts change in content. ``scripts/measure.sh`` now takes ``SPEF_SS``, ``SPEF_TT`` and
``SPEF_FF`` and runs every timing script in a session of its own with one corner loaded: the clock
report once for each mode and corner, hold at tt on the nominal SPEF, the SRAM margin at tt on the
nominal and at ff on the minimum SPEF. The single-SPEF mode is gone, and a missing SPEF, or one
that leaves a loaded driver without parasitics, stops a script with ERROR. The hand-off views copy
the same SPEFs (``VIEW_LAYOUT``), so each timing model and its flat check read their own corner's
extraction.

The extraction equals the sign-off's own. On release 1.2's layout (sha256 396c6c72) and release
1.3's (ab523c0c), each of the six files differs from the sign-off's parasitics of the same layout
(``build/signoff/demod_lane/parasitics`` and ``build/signoff/eco1_full/parasitics``) only in its
``*DATE`` line, so the clock report reads the same figures on either.

Results
-------

Insertion / skew in ns, and slack and margin in ns. "Flow SPEF" is the release 1.3 scripts with
the flow's final SPEF at every corner. "Own" is each corner on its own extraction. The sign-off
records no insertion per tree and no SRAM margin. Its hold figure at tt is from the sign-off report
of the same layout (``build/signoff/demod_lane`` and ``build/signoff/eco1_full``).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Figure
     - v1.2, flow SPEF
     - v1.2, own
     - v1.3, flow SPEF
     - v1.3, own
     - sign-off
   * - lane, ``func``, ss
     - 3.219 / 0.467
     - 3.357 / 0.523
     - 3.277 / 0.525
     - 3.384 / 0.555
     -
   * - lane, ``func``, tt
     - 1.860 / 0.298
     - 1.902 / 0.330
     - 1.860 / 0.302
     - 1.903 / 0.331
     -
   * - lane, ``func``, ff
     - 1.312 / 0.242
     - 1.279 / 0.232
     - 1.312 / 0.244
     - 1.279 / 0.232
     -
   * - lane, ``shift``, ss
     - 3.381 / 0.467
     - **3.507** / 0.523
     - 3.439 / 0.525
     - **3.535** / 0.555
     -
   * - lane, ``shift``, tt
     - 1.955 / 0.298
     - 1.993 / 0.330
     - 1.955 / 0.302
     - 1.994 / 0.331
     -
   * - lane, ``shift``, ff
     - 1.375 / 0.242
     - 1.344 / 0.232
     - 1.375 / 0.244
     - 1.344 / 0.232
     -
   * - fec, ``func``, ss
     - 2.293 / 0.045
     - 2.313 / 0.041
     - 2.290 / 0.045
     - 2.312 / 0.042
     -
   * - fec, ``func``, tt
     - 1.274 / 0.028
     - 1.270 / 0.024
     - 1.272 / 0.027
     - 1.270 / 0.024
     -
   * - fec, ``func``, ff
     - 0.866 / 0.021
     - 0.854 / 0.018
     - 0.865 / 0.021
     - 0.854 / 0.018
     -
   * - fec, ``shift``, ss
     - 2.786 / 0.045
     - 2.819 / 0.041
     - 2.784 / 0.045
     - 2.817 / 0.042
     -
   * - fec, ``shift``, tt
     - 1.564 / 0.028
     - 1.565 / 0.024
     - 1.563 / 0.027
     - 1.565 / 0.024
     -
   * - fec, ``shift``, ff
     - 1.070 / 0.021
     - 1.055 / 0.018
     - 1.069 / 0.021
     - 1.055 / 0.018
     -
   * - apb, ``func``, ss
     - 2.270 / 0.092
     - 2.353 / 0.078
     - 2.270 / 0.092
     - 2.353 / 0.078
     -
   * - apb, ``func``, tt
     - 1.271 / 0.056
     - 1.301 / 0.059
     - 1.270 / 0.056
     - 1.301 / 0.059
     -
   * - apb, ``func``, ff
     - 0.887 / 0.058
     - 0.873 / 0.055
     - 0.887 / 0.058
     - 0.873 / 0.055
     -
   * - apb, ``shift``, ss
     - 2.734 / 0.092
     - 2.823 / 0.078
     - 2.734 / 0.092
     - 2.823 / 0.078
     -
   * - apb, ``shift``, tt
     - 1.542 / 0.056
     - 1.573 / 0.059
     - 1.542 / 0.056
     - 1.573 / 0.059
     -
   * - apb, ``shift``, ff
     - 1.073 / 0.058
     - 1.057 / 0.055
     - 1.073 / 0.058
     - 1.057 / 0.055
     -
   * - hold at tt, ``func``
     - +0.252
     - +0.249
     - +0.252
     - +0.249
     - +0.249
   * - hold at tt, ``shift``
     - +0.252
     - +0.249
     - +0.252
     - +0.249
     - +0.249
   * - SRAM margin, tt, both modes (estimate)
     - 0.352
     - 0.349
     - 0.352
     - 0.349
     -
   * - SRAM margin, ff, both modes (estimate)
     - 0.235
     - 0.228
     - 0.235
     - 0.228
     -

With its own extraction the lane tree is 0.126 ns (release 1.2) and 0.096 ns (release 1.3) later
in ``shift`` at ss than the flow SPEF gave, and 0.03 ns earlier at ff, where the minimum rules lie
under the typical ones. Every other figure stays within its limit, the nearest being the lane
tree's skew at ss (0.555 ns on release 1.3, limit 0.6 ns). The two SRAM margin
figures hold in both modes and on both layouts, at ``u_ffi_dl64.u_mem/din0[16]`` (tt) and
``u_ffi_dl128.u_mem/addr1[2]`` (ff).

The difference at ss splits between the rules and the vias. On release 1.3's layout, the kit's
maximum rules with the cut resistances left at the platform LEF's (it gives none) put the lane
tree at 3.526 ns in ``shift`` and 3.376 ns in ``func``. The rules therefore add 0.087 ns to the
flow SPEF's 3.439 ns, and the kit's cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm) add 0.009 ns more.

Release 1.3's layout now fails the clock report, and it is the report's bad input:

.. code-block:: text

   clock_report: ss parasitics from /work/main/build/parasitics/eco1/max.spef
   clock_report: layout 6_final.def, mode shift, corners ss, parasitics extracted (SPEF)
     lane  ss       8900      3.535      3.500    0.555    0.600  u_sym.u_mem/clk1 / u_soft_fifo.g_word[28].word[7]$_DFFE_PP_/CLK INSERTION MISSED
   clock_report: FAIL (shift, ss) 1 limits missed, 0 faults of the tree

``make measure`` and ``make measure-eco1`` each fail on ``clock_report_shift_ss`` alone (15 and
16 checks):

.. code-block:: text

   clock_report_shift_ss      exit 1: clock_report: FAIL (shift, ss) 1 limits missed, 0 faults of the tree
   measure: 1 of 15 checks failed (logs in build/measure)
   measure: 1 of 16 checks failed (logs in build/measure_eco1)

Bad inputs
----------

``measure.sh --bad`` used to count any exit but 0 as a caught bad input, so a check that could not
run (exit 2, a crash, a missing file) passed it. The clock report's own bad input, one SRAM clock
pin cut from its net, ended in ERROR by the script's own rule, because it took a lane tree without
all 16 macro pins for a figure that can't be computed. Such faults of the tree (no tree built, a
register on no tree, a macro pin off the lane tree) now fail the report like a missed limit, and
ERROR is kept for figures that can't be computed. A bad input now counts as caught only with exit
1, the check's FAIL line and a log line that names the planted miss. The clock report's second bad
input is release 1.3's layout with its ss extraction in ``shift``. ``make measure-bad`` and
``make measure-eco1-bad``:

.. code-block:: text

   utilization                utilization: FAIL 2 targets missed
   hold_buffer_share          hold_buffer_share: FAIL
   clock_report_func_ss       clock_report: FAIL (func, ss) 0 limits missed, 2 faults of the tree
   clock_report_release_1_3   clock_report: FAIL (shift, ss) 1 limits missed, 0 faults of the tree
   hold_tt_func               hold_tt: FAIL (func) worst hold slack -1.111 ns at tt, limit >= 0
   sram_hold_margin_func_tt   sram_hold_margin: FAIL (func) least margin -0.967 ns (estimate) at u_sym.u_mem/addr1[7], tt; 34 pin groups under 0.10 ns
   sram_hold_margin_func_ff   sram_hold_margin: FAIL (func) least margin -0.634 ns (estimate) at u_sym.u_mem/addr1[7], ff; 34 pin groups under 0.10 ns
   scan_flush_cut             scan_flush: FAIL (the chains don't trace; nothing simulated)
   scan_flush_enable          scan_flush: FAIL (1 faults)
   scan_capture               scan_capture: FAIL (2 of 180 gate faults undetected, 103 s)
   measure: all 10 checks fail on their planted miss

The base gave the same verdicts without the capture test (``measure: all 9 checks fail on their
planted miss``). Pointed at a truncated SPEF (the first 40,000,000 bytes of release 1.3's ss
extraction, ``BAD_CLOCK_SPEF``), the test fails as it must, because the report stops on the file
instead of failing on the tree:

.. code-block:: text

   clock_report_release_1_3   DID NOT RUN (exit 1): no verdict, last line: Error: clock_report.tcl, 4 STA-1670
   measure: 1 of 9 checks did not fail on their planted miss (logs in build/parasitics_trials/bad_truncated/bad)

A SPEF cut at a net boundary (before its 30,000th ``*D_NET``) reads without an error and left
29,094 drivers unannotated. The timing scripts now refuse it:

.. code-block:: text

   clock_report: ERROR 28645 drivers with loads have no parasitics in build/parasitics_trials/eco1_max_cut_at_net.spef, e.g. _070172_/Y _070173_/Y _070174_/Y

The full extraction leaves 449 drivers unannotated, all without a load (unused SRAM and adder
outputs, tie cells, ``antload`` cells and unused ports), and passes.

Runs
----

Every run is on the working tree at a1c7cc0 with today's uncommitted changes. The commits that
landed meanwhile (ce55b08, d4944dc, 0cf0755) change no file that these runs read. The flow SPEF
columns are release 1.3's ``scripts/measure.sh`` with ``SPEF`` set to the flow's
``6_final.spef``, as ``make measure`` and ``make measure-eco1`` ran it at a1c7cc0 (logs in
``build/measure_before``). For release 1.2 the scripts were still unchanged in the working tree.
For release 1.3 they came from ``git archive a1c7cc0 scripts constraints``, a copy without
``tb/``, so its scan flush and capture test stopped on the missing cell models. Neither reads a
SPEF, and both passed in ``make measure-eco1``. The other columns come from
``make -j3 parasitics-base``, ``make -j3 parasitics-eco1`` (about 30 s each), ``make measure``,
``make measure-eco1``, ``make measure-bad`` and ``make measure-eco1-bad`` (2 to 5 minutes each).
The split between rules and vias used a copy of ``extract_corner.tcl`` without its cut
resistances (``build/parasitics_trials``), read by ``clock_report.tcl`` at ss.

``make measure-eco2`` ran once, as a test of the target, on ECO 2's final layout as it stood
(DEF sha256 d657c6e4). It extracted the three corners and passed all 16 checks, with the lane
tree at 3.406 ns in ``shift`` at ss. Those figures belong to ECO 2 and are not compared here.

Not run: ``make views`` and ``make check-views``. Of the views, only the SPEF copy and the
``func`` ss timing model were made, from release 1.3's layout into a scratch folder
(``VIEW_LAYOUT=eco1``). The SPEF read in the place-and-route session without a warning on a
net name. With ``VIEW_LAYOUT=base`` against release 1.3's final DEF the copy stopped, as it must,
with ``views: ... is not the layout extracted in .../build/parasitics/base``. The sign-off itself
was not run.
