place-05: clk_lane sinks within reach of their pin
==================================================

place-04 routed without overflow in the channels, but the placer had spread lane logic over the
north-east, above row D: 891 of the 9,276 clk_lane sinks (flops and macro clock pins) lay more
than 3.4 mm (Manhattan) from the clk_lane pin at the south-west corner, the farthest 3,679 um away
and the northmost at y = 2,478 um. The specification's Floorplan section then kept every clk_lane
sink within about 3.4 mm of the pin (the design review's DR-10), and the lane tree was budgeted
for that reach: a root mux, two 1.5 mm trunk stages, the engine gate and a leaf, about
3.05 ns against the 3.5 ns limit.

Fix
---

``flow/floorplan.tcl`` keeps the north-east free of cells beyond 3.3 mm of the clk_lane pin, with
soft placement blockages in 50 um steps above row D. The APB, pclk and test logic stays by its pins
in the north-west, inside that line.

=================================  ===============  ===============
figure                             place-04         place-05
=================================  ===============  ===============
clk_lane sinks beyond 3.4 mm       891              0
farthest clk_lane sink             3,679 um         3,266 um
global-route overflow              35 tracks        102 tracks
overflow in the macro channels     0                0
clk_lane setup WNS, slow           +0.818 ns        +0.447 ns
clk_fec setup WNS, slow            +0.814 ns        +1.140 ns
=================================  ===============  ===============

The remaining overflow (102 tracks on 88 gcell edges, against the adjusted capacity; the router
reports free tracks on all of them) lies in the dense logic of the west strip, none in a channel:

.. code-block:: text

   [INFO GRT-9010] 89 gcell edges exceed the adjusted capacity by 102 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (276.0, 1890.6) (303.6, 1918.2) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Timing at placement
-------------------

Slow corner (ss, 1.60 V, 100 C), placement parasitics, ideal clocks, 5% OCV, 10% on the macros,
setup uncertainty 3% of each period; no path fails setup.

========  =========  =========  =========================================
clock     WNS, ns    TNS, ns    worst hold at ff before hold repair, ns
========  =========  =========  =========================================
clk_lane  +0.447     0          -0.403
clk_fec   +1.140     0          -0.200
pclk      +18.059    0          -1.691 (APB outputs, 2 ns hold budget)
scan_clk  +20.518    0          -0.554
========  =========  =========  =========================================

The closest lane paths, none failing: the inverse transform's 64-sample stage
(``u_fft_inv.u_s64.position[7]`` through a ripple of eight full-adder carries, 7.3 ns, to
``din_im[9]``, +0.45 ns), the carrier's third squaring (4.5 ns of operand logic ahead of the
multiplier in ``u_carrier.u_square3``, +0.60 ns) and the inverse transform's twiddle products
(+0.70 ns).

Checks on this run
------------------

- ``scripts/check_floorplan.tcl``: all 14 checks pass (outline 1,585.62 x 3,160.64 um, start
  utilization 44.9%, placed 46.6%, macros, channels, pins in order, supplies, grid layers,
  routing layers, 9,435 scan flops in 16 chains of 516 to 619 with 2 lockup latches). On a copy
  of the DEF with ``u_sym`` flipped and clk_fec moved north it failed as it should:
  ``FAIL macro_legal u_sym.u_mem is MX`` and ``FAIL pins order differs at position 71``.
- Early sign-off on ``3_place.def``: lock, constrained, exceptions, sdc and placement (taps) pass,
  ``SIGNOFF PARTIAL``.
- eqcheck: the placed netlist, scan stitched, is equivalent to the RTL in mode replace, with
  scan_en held at 0 and scan_out left out of both designs.

Not run: the clock tree (see cts-01), detailed routing (so no DRC count), hold repair, and timing
at the tt corner. place-06 repeats these checks on later RTL.
