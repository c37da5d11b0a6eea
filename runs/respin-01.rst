respin-01: the respin's layouts
===============================

The respin synthesises release 1.7's RTL with the ID register's minor version 1 against the
grade's SDC (``make respin-synth``, 47,043 cells, 465,767 um2 of standard cells, in 10 s) and
lays it out by the whole flow on a 1,585.62 x 1,890.40 um die (``make respin-final``, flow
variant ``respin``). Seven layouts were made on 2026-12-25, each from the floorplan or the tree
step on, and each was read with the project's measurements at each corner's own extraction
(``make measure-respin``) and, where said, a sign-off run of ``signoff/demod_lane_respin.toml``.
Layouts 2 and 3 were trials of scripts that were not kept; the others are the commits named.

The function
------------

The sign-off's bench on the respin's patched copy at 11.764 ns (``make respin-function``)
passed 18 of 18 runs with a block interval of 512 cycles, a latency of 1,089 cycles and an
update lead of 506 cycles. ``make respin-unit`` passes the six unit benches on the copy. The
locked APB unit bench, run on the respin's RTL without ``respin/tests.patch``, fails every seed:

.. code-block:: text

   FAIL at 1061.0 ns: register 0 read 534e0101, expected 534e0100
   FAIL  apb_tb seed 1 ... FAIL  apb_tb seed 5
   7 passed, 5 failed

The first layout
----------------

Layout 1 (commit 37eb64b) is the grade's settings and scripts on the new outline, with the macro
rows and channels of the specification. Floorplan and placement took 19 s, at 51.9% overall
utilisation, and ended at an overflow of 0.099. The cells settle by region as follows (0.8%
more stand in the rows beside the macros' edges):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Cell area
     - Share
     - Density
   * - Middle band (200 um)
     - 213,614 um2
     - 39.2%
     - 57%
   * - West strip beside rows B and C
     - 157,530 um2
     - 28.9%
     - 53%
   * - Row channels
     - 66,199 um2
     - 12.1%
     - 28%
   * - West strip beside rows A and D
     - 82,564 um2
     - 15.1%
     - 58%
   * - South and north channels, east channel
     - 21,017 um2
     - 3.9%
     - 4 to 29%

Global routing used 40.8% of the adjusted capacity (grade 31.6%) and ended 4,520 tracks over it
on met1 to met4 (grade 2,579), every gcell with free tracks; detailed routing ended with no
violation and 2,312,491 um of wire (grade 2,297,135 um). The soft FIFO's registers lie beside
``u_intake_buf``, south of the pins (picture below, from the released layout, where they lie
the same way). Every measurement but the lane tree's passed:

.. code-block:: text

   lane  ss  8900  3.407  3.500  0.614  0.600  u_soft_fifo.g_word[12].word[10]$_DFF_P_/CLK / u_coef_update.prod_rr[14]$_DFF_P_/CLK SKEW MISSED
   lane  ss  8900  3.537  3.500  0.614  0.600  (shift) INSERTION MISSED SKEW MISSED

Every sink is 0.13 ns later in ``shift`` than in ``func``: the root mux stands at (17.5, 970.4) um,
286 um from ``scan_clk``, whose pin also drives the trunk's first inverters (0.098 pF against
0.054 pF on ``clk_lane``; 0.195 ns to the pin and 0.541 ns through the mux, against 0.118 and
0.500 ns). The latest sinks were the FIFO words behind the four word gates that the tree step had
padded (3.388 to 3.407 ns; the unpadded words end by 3.322 ns). Their path ran through the
stand-in branch's first express inverter, which drove 65 loads, 0.454 pF with a 0.446 ns edge.

.. figure:: respin-01-layout1.png

   Layout 1 (commit 37eb64b, ``make respin-final respin-image``).

Changes, layout by layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 20 38

   * - Layout
     - Change
     - Lane tree at ss: func / shift insertion, skew (ns)
     - What it showed
   * - 1
     - the grade's settings (37eb64b)
     - 3.407 / 3.537, 0.614
     - ``shift`` 0.13 ns behind ``func``; padded FIFO words latest
   * - 2
     - trial: the root mux, its branch heads, their delay cells and top drivers moved north
       until both pins reach the mux's output together (120 um, 0.722 and 0.724 ns at the
       placement estimate)
     - 3.663 / 3.626, 0.652
     - the stand-in branch, whose sinks lie south and west, ended 0.19 ns later at the tree
       step (3.134 ns) and every branch was padded to it; dropped
   * - 3
     - trial: the soft FIFO's 2,238 registers and gates held in a region at their pins (5.5 to
       305.5 um across, 700 to 1,160 um up)
     - not routed
     - the stand-in's copy ended latest at 3.496 ns at the tree step, and global routing
       failed at 160% of what detailed routing can fill at (372.6, 1,131.6) um, the strip's
       corner by row C, with 8.3% of the die over 100%; dropped
   * - 4
     - each express inverter over a hub's 0.30 pF split by place (``ctree_lane_x1_1``, 65 loads,
       into three), the 19 delay cells ahead of hubs and gates chosen afresh
     - 3.382 / 3.509, 0.755
     - FIFO words by 3.188 ns; the stand-in copy's leaves by the root mux now earliest
       (2.627 ns), and a hold cell on ``m_data[25]``'s path at 159.5 um after the last hold
       repair
   * - 5
     - on the routed database, after the grade's trim: the branch trim again, then delay cells
       ahead of each leaf whose sinks start over 0.45 ns before the latest (15 cells), hold
       repair, and the port path move again (9e29cf4)
     - 3.312 / 3.439, 0.549
     - all 17 measurements pass; the sign-off failed slack (-0.051 ns at ss, ``m_ready`` to
       ``u_soft_fifo.m_data[6]``) and slew (1.333 ns at ``rebuffer8991/Y``): an ``inv_1`` moved
       beside the pin drove 0.109 pF to the FIFO's read multiplexer
   * - 6
     - each buffer or inverter on a port path whose edge is over 0.3 ns at ss takes the next
       drive of its cell after the move (42 cells; d344a52)
     - 3.315 / 3.441, 0.553
     - all 17 measurements pass; setup +0.474 ns at ss by the sign-off, every check but
       ``record`` passed; but the clock pin slew at tt was 149.0 ps (``u_coef_update.coef0_din[10]``),
       1 ps under the sign-off's 150 ps: the second branch trim's hub step had put 11 hubs back
       to slower inverters
   * - 7
     - after the second branch trim, the grade's rule again: where a register's clock pin sees
       over 0.2 ns at ss and its leaf's input edge over 0.45 ns, the hub takes the next faster
       inverter (11 hubs; 13f6c1b)
     - 3.311 / 3.438, 0.547
     - all 17 measurements pass; clock pin slew at tt 119.3 ps; released

The port path step's moves leave repeaters at the pin and the logic they feed where the placer
put it, so on this die the cost of the FIFO's place falls on the paths from ``m_ready``. Layout
7's worst setup at ss is that class's (+0.463 ns by the project's report, release 1.7: +0.591 ns).

.. figure:: respin-01-fifo.png

   Layout 7 with the soft FIFO's 2,258 registers and gates highlighted (commit 13f6c1b,
   ``make respin-fifo-image``).

Layout 7
--------

From the working build of commit 13f6c1b (final DEF sha256 a44a0755...), ``make measure-respin``:

.. code-block:: text

   utilization  75.55 % (cells + macros) / core after the scan swap, target 74 to 77 %
   port_registers  66 port registers within 62.1 um; 257 path cells within 137.6 um (m_data[25], hold10866)
   lane  ss  8900  3.311  3.500  0.547  0.600   (func; tt 1.846 / 0.340, ff 1.228 / 0.233)
   lane  ss  8900  3.438  3.500  0.547  0.600   (shift; tt 1.919 / 0.340, ff 1.278 / 0.233)
   fec, apb  ss  at most 2.889 ns (shift), skew at most 0.051 ns
   hold_tt  worst hold slack 0.246 ns at tt
   sram_hold_margin  least margin 0.346 ns at tt, 0.226 ns at ff (required 0.10 ns)
   hold buffers 1.78 % of standard-cell area
   scan_flush  16 chains, 9050 flops; scan_capture  all 176 gate faults detected by 64 patterns
   measure: all 17 checks pass

A partial sign-off of this build (``--only slack,electrical,clocks,corners,parasitics``) passed
with setup +0.472 ns and hold +0.126 ns, and a clock pin slew of 119.29 ps at tt
(``u_fft_fwd.u_t1.ahead[5]``). The full sign-off is in the release record.

Routed, the standard cells take 591,398 um2 with hold buffers and 611,554 um2 with taps, 50.7% of
the rows outside the macros' keep-outs (grade: 627,561 um2, 34.9%), so cells and macros fill
78.6% of the core. The slowest SRAM clock pin on layout 6 is ``u_spec.u_mem/clk1``,
with a 0.247 ns edge at ss and 0.155 ns at tt (review finding RR-10), by a probe of each
corner's own extraction.

Not run
-------

No layout between 2 and 3 tried a cap on the strip beside ``u_intake_buf`` alone, and the FIFO
region was not tried at another size. The root mux's place was not changed by any other rule.
