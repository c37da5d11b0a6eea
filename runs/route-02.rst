route-02: balancing by extracted wires, and the soft outputs in shift
=====================================================================

route-01 left the lane tree's skew at 0.96 ns (slow corner) and the soft outputs short of their
shift hold at ff. The runs that followed changed, one at a time:

1. Balancing (``flow/clock_balance.tcl``) runs in the tree step on placed wires and again in the
   ECO on extracted ones: each branch below the lane mux (an engine gate or the stand-in) gets
   delay cells between its gate and its top driver, chosen from the time the branch would end
   without them and falling short of the latest branch rather than passing it; later rounds only
   add. A hub that ends early in its branch gets a smaller inverter or a delay cell.
2. The clk_fec and pclk trees get delay at their root up to 0.05 ns under their own 3.0 ns
   insertion limit, since in shift their port registers are timed against scan_clk's mean
   arrival, which the lane tree sets.
3. A macro port whose read-data flops spread along the macro's edge gets several leaves below one
   hub of its own (the clock-pin slew at tt had reached 182 ps on a single leaf).
4. The delay cells are the drive-2 variants, whose sharper edge keeps the top driver's delay what
   the table says.

======================================  ========  ========  ========  ========  ===============
figure                                  route-01  run 5     run 7     run 8     limit
======================================  ========  ========  ========  ========  ===============
lane insertion func, ss                 4.057     3.817     3.774     3.840     3.5 ns
lane insertion shift, ss                4.405     4.195     4.112     4.216     3.5 ns
lane skew ss / tt / ff                  0.96/     0.85/     0.70/     0.79/     0.6 ns
                                        0.56/0.40 0.46/0.32 0.43/0.29 0.47/0.32
clk_fec insertion shift, ss             2.05      2.49      2.67      2.70      3.0 ns
setup WNS func, ss                      +0.855    +0.123    +0.143    +0.073    0
hold WNS func ss / tt / ff              +0.51/    +0.55/    +0.54/    +0.54/    0
                                        +0.20/    +0.24/    +0.24/    +0.24/
                                        +0.10     +0.12     +0.12     +0.12
hold WNS shift, ff                      -0.782    -0.256    -0.149    -0.113    0
clock-pin slew, tt                      182 ps    182 ps    179 ps    147 ps    150 ps
hold buffers, share of cell area        1.21%     2.01%     1.74%     1.68%     8%
======================================  ========  ========  ========  ========  ===============

Run 8 is the final layout of this record (run 11 repeats it exactly, and streams the metal fill,
which the merge had dropped for want of a layer map, to the kit's fill datatype in the top cell,
with the placement blockages no longer streamed as a layer of their own): 55,691 standard cells (604,619 um2), 1,557 hold
buffers, no router violation after the ECO, global route 237 tracks over the adjusted capacity on
194 gcell edges in the west strip and none over the real capacity. SRAM inputs keep at least
0.221 ns of hold at tt and ff (estimate, typical-only SRAM model); hold at tt is +0.244 ns in
both modes; the 16 scan chains flush. Sign-off (``--only slack,electrical,clocks``) on run 5:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        47 of 48 items passed
         fail output_hold/shift/ff_n40C_1v95: -0.17723 ns (at least 0), u_soft_fifo.m_data[8]$_DFFE_PP0P_/Q to m_data[8]; 33 of 84 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 181.82 ps (at most 150), u_intake_buf.dout1[31]$_DFF_P_/CLK; 34 of 9038 pins over

The slew fault is item 3 above; run 8 was not yet judged by the sign-off.

Soft outputs in shift
---------------------

The soft outputs must hold 1.0 ns past scan_clk's mean arrival in shift and arrive 6.1 ns before
clk_fec in func. Their flops hang on the clk_fec tree, which in shift arrives 1.0 ns (ss) and
0.4 ns (ff) before the mean that the lane tree's 8,886 sinks set. Hold buffers for the 0.4 ns at
ff cost three times as much at ss, and the functional budget has 0.07 to 0.14 ns left, so repair
stops short (RSZ-0064). The clk_fec tree's own 3.0 ns limit in shift caps the delay that item 2
may add. Closing it needs a faster lane tree (which moves the mean) or a shift budget for these
ports taken from their own tree.

Not met, not checked
--------------------

Lane insertion (both modes) and lane skew at ss miss their limits; cts-03 gives the cause. The
soft outputs' shift hold at ff misses by 0.113 ns. Antennas, DRC, LVS and the power checks of the
sign-off were not run on these layouts.
