cts-04: the lane root level with its logic
==========================================

The release layout of e2daf7a missed the lane tree's limits (3.58 ns and 0.68 ns at ss in
``func``, 3.94 ns in ``shift``). Its latest sinks lay about 3.5 mm from the ``clk_lane`` pin at
the south-west corner, ``scan_clk`` entered 3.1 mm away at the north corner, and the inverse
transform's logic sat north of row D because the east column left it no room. The trials below
changed the floorplan and pins first and the tree second. Each was judged after clock tree
synthesis with placement estimates (``scripts/clock_report.tcl`` at ss, derated late
arrivals), and the last ones on the routed and extracted layout (``make final``). The figures
are ``func`` / ``shift`` insertion and skew.

.. list-table::
   :header-rows: 1
   :widths: 48 18 18 16

   * - Trial
     - Insertion
     - Skew
     - Wires
   * - pins packed from 40 um, a 200 um logic band between the macro columns, placement
       capped north of 2,147 um
     - 3.93 to 4.03 ns
     - 0.69 ns
     - placed
   * - the same with ``clk_lane`` at 560 um
     - 3.70 / 3.77 ns
     - 0.68 ns
     - placed
   * - gates with over 1,100 sinks copied
     - 3.72 / 3.78 ns
     - 0.76 ns
     - placed
   * - a feed buffer beside each gate driving the long wire to its top driver (rejected)
     - 4.07 / 4.14 ns
     - 0.86 ns
     - placed
   * - placement density 0.70 in place of 0.55 (rejected)
     - 3.83 / 3.82 ns
     - 0.74 ns
     - placed
   * - pins at a 2.72 um pitch from 760 um, ``scan_clk`` in the test group
     - 3.66 / 3.82 ns
     - 0.71 ns
     - placed
   * - root muxes within 400 um of a clock pin take its wire without a trunk
     - 3.52 / 3.59 ns
     - 0.71 ns
     - placed
   * - the same
     - 3.25 / 3.37 ns
     - 0.68 ns
     - routed
   * - ``clkbuf_1`` as a balancing step at hubs as well as branches (rejected)
     - 4.63 / 4.71 ns
     - 1.19 ns
     - placed
   * - ``clkbuf_2`` as a balancing step for branches only
     - 3.34 / 3.44 ns
     - 0.58 ns
     - routed
   * - ``scan_clk`` third in the test group, as the pin table orders it
     - 3.62 / 3.73 ns
     - 0.43 ns
     - routed
   * - gates also copied when their sinks spread over 1,000 um of half-perimeter
     - 3.32 / 3.42 ns
     - 0.42 ns
     - routed

The feed buffer lengthened every branch by a stage, and the top driver it fed still carried a
wide fan-out where the engine was spread (the per-bin stage, 800 by 900 um). A denser placement
made the engines no more compact, since the logic bands are narrow and tall. A ``clkbuf_1``
ahead of a hub inverter slowed the hub's edge far beyond its table delay, and the hub balancing
then chased the late hubs upward. Moving ``scan_clk`` by two pins changed the placement enough
to move the latest branch by 0.3 ns, which showed that a branch whose sinks spread wide (the
per-bin stage) was the limit. Copying such gates by spread fixed that.

Latest sink of the kept layout (``func``, ss, extracted, early derate as the path report gives
it, times from the clock edge at 12.5 ns):

.. code-block:: text

   12.594  clk_lane (in)
   13.215  u_clk_rst.u_mux_lane.u_cell/X (mux2_4)         pin 290 um away, no trunk
   13.627  u_clk_rst.u_gate_derot.u_cell_copy1/GCLK (sdlclkp_4)
   14.174  ctree_derot1_top_pad9/X (clkdlybuf4s15_2)       balancing delay
   14.603  ctree_derot1_top/Y (clkinv_16)                 0.410 pF
   15.014  ctree_derot1_x1_2/Y (clkinv_16)
   15.317  ctree_derot1_hub_3/Y (clkinv_16)
   15.503  ctree_derot1_11/Y (clkinv_8)

The latest sink now ends a padded branch, so the tree's unbalanced depth is below the limit and
the skew sets the insertion. The ECO that followed added a slew repair (four pins at 1.109 ns
against 1 ns, found by the sign-off's electrical check on the last trial). On that layout the
project's measurements gave 3.321 ns and 0.423 ns in ``func`` and 3.424 ns and 0.423 ns in
``shift`` at ss. The release run's record gives the figures of the clean rebuild.
