cts-03: the project's trees, and where the engine gates stand
=============================================================

``flow/clock_tree.tcl`` builds each tree from its sinks up: leaves of clkinv_8 (a macro clock pin
with the flops that take its read data on a leaf of its own), hubs of clkinv_16, express inverters
that halve the hubs by place, a driver beside the root mux, and even inverter chains up and down
the west strip from the clock pins to the muxes. Each variant was routed and extracted with the
kit's maximum rules (as the sign-off does) and timed by the project's clock report at the slow
corner.

Measurement trap
----------------

The first routed variants read 2.26 ns (func) and 2.31 ns (shift), which no stage count allowed.
The tree's nets had the names of their drivers; when OpenROAD read the SPEF back it took each such
net for the instance and kept no parasitics for it, so every express wire counted as its pins
alone (the top driver's net read 0.072 pF in the timer and 0.378 pF in the SPEF). The nets now
carry an ``_out`` suffix; the same layout then read 4.75 ns and 4.93 ns.

Gates by their rows or beside the mux
-------------------------------------

========================================================  =========  ==========  =======
structure (extracted, slow corner)                        func       shift       skew
========================================================  =========  ==========  =======
express tree from the mux to a copy of the engine gate    4.75 ns    4.93 ns     1.16 ns
at each hub (43 copies), fanouts 3 and 4
same, binary express levels (138 copies)                  4.26 ns    4.46 ns     0.73 ns
engine gates beside the mux, one branch a gate, express   3.83 ns    4.03 ns     1.21 ns
halving each branch's hubs by 2 (no copies)
same, halving by 3                                        3.82 ns    4.05 ns     1.43 ns
========================================================  =========  ==========  =======

With a gate at each group of hubs every sink passed the whole express tree, whose top levels
drive wires across the die (0.4 to 0.6 pF on a clkinv_16, 0.5 to 0.8 ns a stage with slow edges).
With the gates beside the mux each branch carries only its own engine's hubs, so its top wires are
lighter, and no gate is copied. The third structure was kept; balancing (route-02) was added to
it.

Where the time goes
-------------------

The latest lane sink in shift, stage by stage:

.. code-block:: text

   0.098   scan_clk (in)
   0.208   ctree_scan_clk_trunk0_0/Y (clkinv_16)        2.0 mm of trunk in two stages
   0.263   ctree_scan_clk_trunk0_1/Y (clkinv_16)
   0.500   u_clk_rst.u_mux_lane.u_cell/X (mux2_4)       drives the 8 gates and the stand-in
   0.464   u_clk_rst.u_gate_ffi_c.u_cell/GCLK (sdlclkp_4)
   0.373   ctree_ffi_c_top/Y (clkinv_16)                0.49 pF, 2 mm to the inverse transform's logic
   0.518   ctree_ffi_c_x3_1/Y (clkinv_16)
   0.288   ctree_ffi_c_x32_1/Y (clkinv_16)
   0.371   ctree_ffi_c_x321_1/Y (clkinv_16)
   0.363   ctree_ffi_c_hub_1/Y (clkinv_16)
   0.198   ctree_ffi_c_11/Y (clkinv_8)

The inverse transform's 1,934 clock sinks lie about 2 mm from the mux (north of row D and in the
channels, since the east column has no room for logic), and 9,000 sinks need four stages of
fan-out beyond the distance. The design review's estimate of 3.05 ns (DR-10) counted a root mux,
two trunk stages, the gate and one leaf, with no stage for fan-out. The mux (0.5 ns) and the gate
(0.46 ns) alone take a quarter of the 3.5 ns, with derate.

Not met
-------

The lane tree's insertion stays over 3.5 ns in both modes with this floorplan; route-02 gives the
figures after balancing. Closing it needs the engines' logic closer to the lane mux (each engine
placed as a block by its macros, or the north-west region closed to lane logic), which changes the
floorplan.
