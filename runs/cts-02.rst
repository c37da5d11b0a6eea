cts-02: the flow's tree builder with the root muxes placed
==========================================================

cts-01 left the root muxes where the placer had put them and the builder unguided. This trial
placed the muxes first (lane mux on the west strip at y = 1,095 um, where the longer of the two
ways, from clk_lane or from scan_clk to the farthest sink, is shortest), moved each engine gate to
the middle of its sinks, buffered the ways from the clock pins to the muxes by hand, and then ran
the builder in two ways on the ``IQ_W = 9`` placement. Figures are the project's clock report at
the slow corner with placement parasitics.

=====================================  ==========  ==========  ========
builder                                lane func   lane shift  skew
=====================================  ==========  ==========  ========
trees on the mux and gate outputs      6.64 ns     7.64 ns     3.96 ns
(``-clk_nets``)
whole clocks, ``-max_skew 0.4``        6.19 ns     7.06 ns     0.35 ns
limit                                  3.5 ns      3.5 ns      0.6 ns
=====================================  ==========  ==========  ========

With ``-clk_nets`` the builder does not balance the gated branches against each other. Given the
whole clocks it balanced the lane tree (skew 0.35 ns) but built 15 stages from the pin to the
farthest sink, each 0.3 to 0.5 ns at the slow corner:

.. code-block:: text

   0.350   u_clk_rst.u_mux_lane.u_cell/X (sky130_fd_sc_hd__mux2_4)
   0.305   clkbuf_0__000514_/X (sky130_fd_sc_hd__clkbuf_16)
   0.468   clkbuf_2_0_0__000514_/X (sky130_fd_sc_hd__clkbuf_16)
   ...     (three more before the gate, six after it)
   0.388   clkbuf_leaf_77__000522_/X (sky130_fd_sc_hd__clkbuf_4)

It also treats scan_clk as one clock over the three trees and delayed its way to the clk_fec and
pclk muxes to balance them against the lane tree (``CTS-0901 Latency 1358.8 - 4934.4 ps`` for
scan_clk), so the small trees missed their own 3.0 ns limit in shift (7.4 ns and 6.7 ns). The
specification counts arrival differences between trees as hops, not skew.

Decision
--------

The trees are built by the project's own script (``flow/clock_tree.tcl``, cts-03), with the
builder left out. Its muxes stay where this trial put them; its trunks to the muxes are inverter
chains (0.2 to 0.3 ns a millimetre against 0.4 ns for a clkbuf_16 chain) in place of the
clkbuf_16 chains tried here.
