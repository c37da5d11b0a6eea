eco2-01: the lane tree's insertion in shift
===========================================

Release 1.3 meets every limit of the lane tree with the flow's single typical SPEF, but with each
corner's own extraction (the kit's maximum rules and via resistances at ss, as the sign-off
extracts) the lane tree's insertion in ``shift`` is 3.535 ns at ss, against 3.5 ns. ECO 2 closes it
on release 1.3's routed database. This record gives where the time goes, the arrangement chosen
before the layout, and the layout's results.

Where the time goes
-------------------

The probe read release 1.3's final layout (build/flow/orfs/results/sky130hd/demod_lane/eco1/6_final.def,
sha256 ab523c0c) with its ss extraction from ``scripts/extract_corner.tcl``, whose clock report gave
the sign-off's own figure to the picosecond (3.535 ns, latest sink ``u_sym.u_mem/clk1``).

.. list-table:: Latest lane sink in ``shift`` at ss, maximum rules
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival (ns)
     - Slew (ns)
   * - ``scan_clk`` pin to the root mux input A1 (155 um)
     - port driver (SDC: ``clkbuf_8``)
     - 0.256
     - 0.323
   * - root mux ``u_clk_rst.u_mux_lane``
     - ``mux2_8``, 22 loads
     - 0.871
     - 0.322
   * - engine gate ``u_gate_derot`` copy 2
     - ``sdlclkp_4``
     - 1.267
     - 0.062
   * - balancing pad and trunk (``derot2_top_pad14``, ``derot2_top``, ``derot2_x1_2``)
     - ``clkdlybuf4s15_2``, ``clkinv_16`` x2
     - 2.815
     - 0.220
   * - port gate ``u_sym.g_gate1``
     - ``sdlclkp_4``
     - 3.192
     - 0.086
   * - ECO 1's macro clock buffer, then ``u_sym.u_mem/clk1``
     - ``clkbuf_8``
     - 3.535
     - 0.231

The latest sink is not alone. Below it lie ``u_sym.g_gate0``'s observation flop (3.531 ns), 14
``u_perbin`` tag registers (3.509 to 3.511 ns) and ``u_carrier``'s symbol address (3.508 ns), on
three different engine gates, so trimming one branch does not close the tree. The time that all
sinks share is the 0.871 ns up to the root mux output, and in ``func`` the same sinks are 0.15 ns
earlier (3.384 ns), because ``clk_lane`` reaches the mux from its own pin without that load.

The cause is the load on the ``scan_clk`` net. The pin drives the root mux input through 155 um,
and beside the pin the first inverters of the two scan trunks that carry ``scan_clk`` to the
``clk_fec`` and ``pclk`` root muxes, ``ctree_scan_clk_trunk0_0`` and ``ctree_scan_clk_trunk1_0``.
Both are ``clkinv_16`` (38 fF input each), so they carry 77 fF of the net's 114 fF. The port
driver's delay and the slew at the mux input (0.323 ns, which the mux turns into delay) come
mostly from them. Their own loads are small: ``trunk1_0`` drives ``trunk1_1`` 8 um away, and
``trunk1_1`` drives only the ``pclk`` mux input; ``trunk0_0`` drives 200 um to ``trunk0_1``, which
drives 210 um to the ``clk_fec`` mux.

Arrangement D of ECO 1 (a ``clkbuf_16`` between the pin and both trunks) removed that load but
added a stage to the other two trees, which moved them 0.13 ns later than the lane tree in
``shift``, and the lane-to-``clk_fec`` paths that only ``shift`` times lost hold (+0.067 ns at ff).
The chosen arrangement instead moves all three trees earlier by about the same amount.

Arrangement E
-------------

The four scan trunk inverters are resized in place, each to a smaller cell of the same function,
at its present origin and orientation:

.. list-table::
   :header-rows: 1

   * - Instance
     - Drives
     - Now
     - ECO 2
   * - ``ctree_scan_clk_trunk0_0``
     - 200 um to ``trunk0_1``
     - ``clkinv_16``
     - ``clkinv_8``
   * - ``ctree_scan_clk_trunk0_1``
     - 210 um to the ``clk_fec`` root mux
     - ``clkinv_16``
     - ``clkinv_8``
   * - ``ctree_scan_clk_trunk1_0``
     - 8 um to ``trunk1_1``
     - ``clkinv_16``
     - ``clkinv_4``
   * - ``ctree_scan_clk_trunk1_1``
     - the ``pclk`` root mux input
     - ``clkinv_16``
     - ``clkinv_4``

No cell is added, moved or removed, and no logic changes: the inverters keep their polarity.
The trunks carry ``scan_clk`` whenever ``test_mode`` is 1, in shift and in capture alike, since the
root muxes select on ``test_mode`` alone; capture with ``scan_en`` at 0 times the same trees and
the same functional paths as ``shift``, so the ``shift`` figures cover it. ``func`` does not use
the trunks. The five nets on their pins (``scan_clk`` and the four trunk outputs) are rerouted. The
``scan_clk`` net's load falls from 114 to about 69 fF, by the cells' pin capacitances.

Sizes were chosen with the static timer on release 1.3's layout and its own extraction, each
inverter swapped in the session (the wires unchanged), over 96 combinations (``trunk0_0`` of
``clkinv_16/8/4``, ``trunk0_1`` of ``clkinv_16/8``, the ``pclk`` pair each of ``clkinv_16/8/4/2``). The aim was the largest gain on the lane tree with the
three trees moving together, since the worst ``shift`` setup path (``u_apb_if.prdata[21]`` to its
port, +17.69 ns by this extraction) counts from the lane tree's mean arrival and the ``shift``
hops between trees count from both. The ``clk_fec`` trunk needs ``clkinv_8`` to keep its 410 um
fast. Predicted changes in ``shift`` (root mux outputs):

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane tree
     - ``clk_fec`` tree
     - ``pclk`` tree
   * - ss (maximum rules)
     - -0.145 ns
     - -0.096 ns
     - -0.144 ns
   * - ff (minimum rules)
     - -0.059 ns
     - -0.046 ns
     - -0.065 ns

So the lane tree's ``shift`` insertion at ss should fall to about 3.39 ns (0.11 ns of margin),
``clk_fec`` to about 2.72 ns and ``pclk`` to about 2.68 ns; skew inside each tree does not change,
since the change lies above each root mux. In the same sessions the worst ``shift`` setup slack
moved from +17.690 to +17.685 ns and the worst ``shift`` hold at ff stayed at +0.128 ns (an
intra-lane path to ``u_ffi_dl128``); no hold path into the ``clk_fec`` or ``pclk``
trees in ``shift`` at ff keeps less than +0.179 ns (the worst are their own synchroniser stages). ``func`` is untouched.

Other arrangements weighed
--------------------------

- Only the ``pclk`` trunk's pair to ``clkinv_4``: every tree 0.088 ns earlier at ss, perfectly
  together, but the lane tree keeps only 0.053 ns of margin.
- Only the first inverters smaller (``clkinv_8`` and ``clkinv_4``): the lane gains 0.145 ns, but
  ``pclk`` only 0.040 ns, so the ``prdata`` port paths lose 0.105 ns of ``shift`` setup, beyond the
  ECO's goal of 0.02 ns.
- Arrangement D (above), and ECO 1's ``clkbuf_8`` at ``u_sym`` port 1: removing it alone gains one
  sink, while 16 others lie within 30 ps of it.
- A tree rebuild in the base flow would place the test pins and the three root muxes together and
  build the scan trunks from small inverters; that is a new release of the base, not an ECO.

Goals and checks
----------------

- Cells added 0, resized 4, moved 0 (the ECO's sign-off configuration sets 0 and 0). The frozen
  table starts from release 1.3's final DEF and keeps ports, pins, pin order, outline, placement
  and clock tree, with the four inverters as its only exception.
- Setup and hold in every mode at most 0.02 ns below release 1.3's (setup +0.295 ns in ``func``,
  +17.819 ns in ``shift`` at ss; hold +0.128 ns at ff in both), power at most 139.0 mW.
- By the project's clock report at each corner's own extraction: the lane tree at most 3.5 ns and
  0.6 ns, the ``clk_fec`` and ``pclk`` trees at most 3.0 and 0.5 ns, in both modes at every corner.
- The 16 scan chains flush with every flop, and the capture test finds 180 of 180 gate faults on
  the ECO's netlist.

The layout
----------

``make eco2-final`` at 0cf0755 ran ``eco2/layout.tcl`` on release 1.3's routed database in about a
minute: the four cells swapped in place, the five nets rerouted (0 DRC markers, 0 antenna
violations), then fill, the final report and the GDS in flow variant ``eco2`` (final DEF sha256
d657c6e4). The first attempt rerouted nothing, because the script took only nets of signal type
and the five are clock nets; it was stopped before fill, and the script now stops unless exactly
the five nets are found.

The project's clock report at each corner's own extraction (``scripts/extract_corner.tcl`` on the
final DEF, then ``scripts/clock_report.tcl`` once for each mode and corner), insertion / skew in
ns:

.. list-table::
   :header-rows: 1

   * - Tree, mode
     - ss, release 1.3
     - ss, ECO 2
     - tt, ECO 2
     - ff, ECO 2
     - Limit
   * - lane, ``func``
     - 3.384 / 0.555
     - 3.382 / 0.555
     - 1.902 / 0.331
     - 1.278 / 0.232
     - 3.5 / 0.6
   * - lane, ``shift``
     - **3.535** / 0.555
     - 3.406 / 0.555
     - 1.919 / 0.331
     - 1.291 / 0.232
     - 3.5 / 0.6
   * - ``clk_fec``, ``func``
     - 2.312 / 0.042
     - 2.312 / 0.042
     - 1.270 / 0.024
     - 0.854 / 0.018
     - 3.0 / 0.5
   * - ``clk_fec``, ``shift``
     - 2.817 / 0.042
     - 2.735 / 0.042
     - 1.511 / 0.024
     - 1.013 / 0.018
     - 3.0 / 0.5
   * - ``pclk``, ``func``
     - 2.353 / 0.078
     - 2.353 / 0.078
     - 1.301 / 0.059
     - 0.873 / 0.055
     - 3.0 / 0.5
   * - ``pclk``, ``shift``
     - 2.823 / 0.078
     - 2.695 / 0.078
     - 1.493 / 0.059
     - 0.997 / 0.055
     - 3.0 / 0.5

The lane tree keeps 0.094 ns of its 3.5 ns in ``shift`` at ss and 0.045 ns of its 0.6 ns skew;
``clk_fec`` and ``pclk`` keep 0.265 and 0.305 ns of insertion. The rerouted ``scan_clk`` net came out
16 ps slower than the timer's estimate on the old wires (3.390 ns). Stage by stage in ``shift``
at ss, each tree's latest sink:

.. list-table::
   :header-rows: 1

   * - Stage (arrival, ns)
     - lane, 1.3
     - lane, ECO 2
     - ``clk_fec``, 1.3
     - ``clk_fec``, ECO 2
     - ``pclk``, 1.3
     - ``pclk``, ECO 2
   * - root mux input (A1)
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

Below the root muxes every tree keeps its delay to within a picosecond, and the latest sinks stay
``u_sym.u_mem/clk1``, ``u_soft_fifo.g_ptr_sync[6].u_wr.stage[0]`` and ``u_apb_if.req_wdata[23]``.
The lane and ``pclk`` trees moved together (0.129 and 0.128 ns), and ``clk_fec`` by 0.082 ns.

The sign-off of the ECO's layout (``signoff run signoff/demod_lane_eco2.toml -j 8`` on the same
build, working tree of 0cf0755 with the views of release 1.3) passed 31 checks and failed only
``record``, which only a run with ``--record`` writes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 653 s
   PASS  slack        48 of 48 items passed, 958 s
   PASS  clocks       16 of 16 items passed, 1064 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL demod_lane_eco2 (not signed off): 31 passed; failed: record; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 2
     - Goal
   * - cells added / removed / resized / moved
     - 16 / 21 / 2,048 / 0 (against 1.2)
     - 0 / 0 / 4 / 0
     - 0 added, 0 moved
   * - nets rerouted
     - 2,799
     - 6 (the five, and one that the router moved)
     -
   * - setup, ``func`` / ``shift`` at ss
     - +0.295 / +17.819 ns
     - +0.295 / +17.819 ns
     - at least +0.275 / +17.799
   * - hold at ff, ``func`` / ``shift``
     - +0.128 / +0.128 ns
     - +0.128 / +0.128 ns
     - at least +0.108
   * - power at tt, workload
     - 134.92 mW
     - 134.92 mW
     - at most 139.0
   * - clock pin slew at tt (sign-off)
     - 149.82 ps
     - 149.82 ps
     - at most 150

The sign-off's ``shift`` setup is unchanged because its worst path (``u_apb_if.prdata[21]`` to its
port) counts from the lane tree's mean arrival and the ``pclk`` tree moved with the lane tree.
The clock pin slew at tt, 0.18 ps under its limit at ``u_soft_fifo.g_word[13]``'s word flops,
is release 1.3's and lies below the root muxes, which the ECO does not touch.

The release run of release 1.4 (``runs/release-07.rst``, clean checkout of abcee7d) rebuilt the
same final DEF (d657c6e4), gave ``SIGNOFF PASS`` with 30 checks on this configuration, and the
project's measurements gave the same figures at every corner.
