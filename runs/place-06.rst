place-06: later RTL, tighter caps in the narrow channels
========================================================

Edits to several units (50,596 standard cells at synthesis, from 50,298 in place-05) moved some
of the global-route overflow back into the channels with the place-05 settings: 33 tracks on 29
gcell edges, mostly vertical in the middle channel where it meets the channel between rows C and
D (x 1,011 to 1,052 um, y 1,549 to 1,577 um), where the wires from the per-bin logic above row D
come down to the inverse transform in the east column.

Two changes were tried. A middle channel of 80 um in place of 60 took its 20 um from the west
strip, which holds most of the logic, and made things worse (327 tracks, 208 of them in the
channels, now at the west mouths). Halving the density cap of the middle and east channels and
of the mouths, from 20% to 10%, cleared the channels; the channels between rows keep 40%.

===============================  ==========  ===========  ==================
setting                          overflow    in channels  tightest gcell area
===============================  ==========  ===========  ==================
caps 20%, middle channel 60 um   90 tracks   33 tracks    103%
caps 20%, middle channel 80 um   327 tracks  208 tracks   105%
caps 10%, middle channel 60 um   52 tracks   0            100%
===============================  ==========  ===========  ==================

Figures of the last row, at the slow corner with placement parasitics and ideal clocks:

===================================  ==================================================
figure                               value
===================================  ==================================================
die, core                            1,585.62 x 3,160.64 um; 1,574.58 x 3,149.76 um
utilization                          44.9% from synthesis, 46.6% placed
standard cells placed                55,766 (597,075 um2), 42,535 taps aside
clk_lane setup WNS, TNS              +0.811 ns, 0
clk_fec setup WNS, TNS               +1.098 ns, 0
pclk, scan_clk setup WNS             +18.24 ns, +19.79 ns
worst hold at ff, before repair      -1.606 ns (APB outputs against their 2 ns hold)
global-route overflow                52 tracks on 43 gcell edges, none in a macro channel
clk_lane sinks beyond 3.4 mm         0 (farthest 3,276 um)
scan                                 16 chains of 503 to 620 flops, 2 lockup latches
===================================  ==================================================

The closest lane paths end in the carrier's sum accumulator (``u_carrier.u_s_sum.acc_im``, +0.81
ns, two full-adder carries and 6 ns of gates), the derotator's sector compare (+0.91 ns) and the
inverse transform's twiddle product (+0.95 ns). The floorplan check passed all 15 checks, the
early sign-off passed (lock, constrained, exceptions, sdc, taps) and eqcheck found the placed
netlist equivalent to the RTL. Detailed routing, the clock tree and hold repair were not run.

.. image:: place-06.png
