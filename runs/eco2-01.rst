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
