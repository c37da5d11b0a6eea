compact-01: the compact derivative's first layouts
==================================================

The compact derivative lays out ECO 1's netlist by the whole flow on a 1,585.62 x 2,268.48 um die
(``make compact-final``, flow variant ``compact``). Release 1.4's scripts serve unchanged for the
floorplan, pins, grid, taps, scan swap and stitching, repair and routing; the derivative's own
hooks are in ``flow/compact/``. Eight layouts were made on 2026-12-25, each from placement or from
the clock tree on, and each was read with the project's clock report on every corner's own
extraction (``scripts/extract_corner.tcl``, then ``scripts/clock_report.tcl``) and, where said,
the sign-off's ``timing`` group. This record gives what each layout showed and what the next one
changed. The figures are the lane tree's at ss unless the row says otherwise.

What the first layouts showed
-----------------------------

The first layout held the 66 port registers beside their pins during global placement, and the
locked tree script built the clocks. The placement, grid and macro checks of the sign-off passed,
but the clock pin slew at tt was far over and one input had no buffer:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 203.69 ps (at most 150), u_soft_fifo.g_word[55].word[9]$_DFF_P_/CLK; 1864 of 9052 pins over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[31]

The slowest sinks were the soft FIFO's word flops. Each word's 32 flops share only their clock
with each other: their data inputs are common to all 64 words and their outputs go to the read
multiplexer of their bit, so the placer groups them by bit. The clock net of a word spanned 347 um
on average (half-perimeter, up to 468 um), against 226 um in release 1.4, where the words were
placed with their write enables before ECO 1 removed those. One ``clkbuf_16`` below the word's
gate drove the whole span. Holding the ``m_data`` registers at their pins during global
placement drew the read multiplexers north and stretched the words further; the second layout,
with the word leaves split, measured the lane tree:

.. code-block:: text

   lane  ss  8900  3.863  3.500  0.760  0.600  u_soft_fifo.g_word[8].word[0]$_DFF_P_/CLK / u_intake_buf.g_gate0.enable_observed$_DFF_P_/CLK

Changes, layout by layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 10 32

   * - Layout
     - Change
     - Insertion func / shift (ns)
     - Skew (ns)
     - What it showed
   * - 1
     - port registers held at their pins during global placement
     - not measured
     - not measured
     - word flops over the slew limit; ``pwdata[31]`` unbuffered
   * - 2
     - word leaves split by place, parts' buffers among their sinks; input buffers added at
       placement
     - 3.863 / 3.850
     - 0.760
     - word flops latest; 18 added input buffers removed by repair
   * - 3
     - port registers moved after global placement instead
     - 3.324 / 3.358
     - 0.650
     - only 37 registers moved, because the placer's repair had put inverter pairs on 29 paths;
       two observation flops on their gates' outputs were the earliest sinks (2.674 ns)
   * - 4
     - inverter pairs pass as buffering (all 66 moved); a clock buffer for each observation flop
       on a gate's output
     - 3.514 / 3.574
     - 0.649
     - ``u_spec.u_mem/clk1`` latest: the split had put its part's buffer 440 um from the gate,
       whose output slew was 0.62 ns
   * - 5
     - a part that holds a macro clock pin keeps its buffer beside the gate
     - 3.521 / 3.582
     - 0.653
     - the ECO's balance ended the branches 0.28 ns apart, the latest 0.17 ns past the latest
       branch without delay cells (``ctree_lane_stand``, 3.352 ns)
   * - 6
     - every part's buffer beside the gate; input buffers added after the tree, and every input
       buffer held from repair
     - 3.492 / 3.541
     - 0.735
     - words 0.5 ns before the other sinks (2.756 ns)
   * - 7
     - a trim of the lane tree on the routed database: three balancing rounds at 0.04 ns, each
       routed and extracted again, hold repaired after the last
     - 3.443 / 3.493
     - 0.687
     - the trim brought the latest branch from 3.466 to 3.386 ns by its own measure; the words
       were still the earliest sinks
   * - 8
     - parts' buffers back among their sinks, macro parts beside the gate, with the trim
     - 3.404 / 3.448
     - 0.543
     - every limit of the three trees met in both modes at ss, tt and ff

Layout 8 is the derivative's layout (final DEF sha256 ``0d03ee26``). Its trees at every corner:

.. code-block:: text

   func   lane  ss  8900  3.404  3.500  0.543  0.600
   func   lane  tt  8900  1.878  3.500  0.287  0.600
   func   lane  ff  8900  1.258  3.500  0.199  0.600
   shift  lane  ss  8900  3.448  3.500  0.543  0.600
   shift  lane  tt  8900  1.905  3.500  0.287  0.600
   shift  lane  ff  8900  1.277  3.500  0.199  0.600

The ``clk_fec`` and ``pclk`` trees were within their limits in every layout measured (layout 6: at most
2.687 and 2.745 ns in ``shift`` at ss, skew at most 0.015 ns).

What is left
------------

The lane tree keeps 0.052 ns of insertion and 0.057 ns of skew at ss in ``shift``, against
release 1.4's 0.094 and 0.045 ns. The balance is the locked script's: its delay cells come in
steps of 0.2 ns and more, and their table delays are those of one load, so the branches end
within about 0.2 ns of each other, and the margin depends on the layout. The word flops' spread
is a property of the netlist's placement. Keeping each word's flops together would shorten their
clock nets and lengthen the read multiplexers' wires; it was not tried.
