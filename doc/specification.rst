Snezka-DEMOD lane specification
===============================

``demod_lane`` is one lane of a 24-lane OQPSK/8PSK ground demodulator. A distributor in front
of the lanes splits the 640 MS/s ADC stream into segments of consecutive 256-sample blocks that
overlap by 64 samples, and gives each lane one segment at a time. The lane equalises each block
in the frequency domain, removes the timing offset given in the block's header, estimates and
removes the carrier phase, and emits three 5-bit log-likelihood ratios per symbol towards the
decoders. It adapts its 256 frequency-domain coefficients by least mean squares on its own
decision errors.

The lane is built for sky130hd at 80 MHz (``clk_lane``, the ADC clock divided by eight), with
eight SRAM macros from the kit. Its ports, formats and registers are given in the interface
specification, and its hand-off to the chip in the integration notes.

Data flow
---------

A block is one header beat and 128 sample beats, 256 complex samples of which the first 64
repeat the end of the previous block. Overlap-save filtering keeps 192 output samples per
block, and at two samples per symbol that is 96 symbols. The lane must sustain one block per
512 ``clk_lane`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Memory
   * - ``intake``
     - Takes beats, checks framing, writes four 128-word block slots
     - ``u_intake_buf`` 512x32
   * - ``lane_seq``
     - Starts data and error slots, keeps each block's header and mode, takes FIFO credits,
       drives the clock-gate enables
     -
   * - ``fft_fwd``
     - 256-point radix-2^2 single-path delay feedback transform, decimation in frequency,
       natural order in, bit-reversed out
     - ``u_ffw_dl128``, ``u_ffw_dl64``
   * - ``perbin``
     - Timing ramp R(k), Z = X R stored, Y = Z W
     - ``u_coef`` port 1, ``u_spec`` port 0
   * - ``coef_update``
     - W += 2^-mu conj(Z) E on the error slot's spectrum, APB coefficient access
     - ``u_coef`` port 0, ``u_spec`` port 1
   * - ``fft_inv``
     - 256-point radix-2^2 transform, decimation in time, bit-reversed in, natural order out
     - ``u_ffi_dl64``, ``u_ffi_dl128``
   * - ``carrier``
     - Viterbi-Viterbi phase per block, unwrapped against the previous block
     - ``u_sym`` port 0 (samples)
   * - ``derot_slice``
     - Derotation, LLRs, decision errors, the error slot's input
     - ``u_sym``
   * - ``soft_fifo``
     - Two symbols per beat, asynchronous FIFO of 64 words to ``clk_fec``
     - flops
   * - ``apb_if``, ``lane_regs``
     - APB3 slave on ``pclk``, toggle handshake to the registers in ``clk_lane``
     -
   * - ``clk_rst``
     - Root clock multiplexers, reset synchronisers, engine clock gates
     -

Every stream between engines carries one complex IQ_W-bit sample per cycle with a tag: valid,
first (position 0), kind (idle, data or error), the block number modulo four, and the position
within the block. Engines look up a block's header and mode by its number in ``lane_seq``.

.. include:: spec/model.rst
.. include:: spec/control.rst
.. include:: spec/fft.rst
.. include:: spec/perbin.rst
.. include:: spec/carrier.rst
.. include:: spec/crossings.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
     - Insertion limit
     - Skew limit
   * - ``clk_lane``
     - 12.5 ns
     - every datapath register, all sixteen macro clock pins
     - 3.5 ns
     - 0.6 ns
   * - ``clk_fec``
     - 11.111 ns
     - FIFO read side and output register
     - 3.0 ns
     - 0.5 ns
   * - ``pclk``
     - 40 ns
     - APB slave and its half of the handshake
     - 3.0 ns
     - 0.5 ns
   * - ``scan_clk``
     - 50 ns
     - all three trees in ``shift``, through the root multiplexers
     - per tree, as above
     - per tree, as above

The three functional clocks are asynchronous to each other. In ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) each root multiplexer selects ``scan_clk``, the clock gates are forced on, the
reset synchronisers are bypassed and the SRAM chip selects are held off. In ``func`` both test
pins are 0 and ``scan_out`` is constant 0.

The limits on insertion and skew apply to each tree in both modes, from the pin that drives
the tree. In ``shift`` that pin is ``scan_clk``, so its route to the lane tree's root counts
against the lane tree's 3.5 ns. Both ``clk_lane`` and ``scan_clk`` enter within about 0.3 mm of
the lane's root multiplexer, which therefore takes the pin's wire without a trunk. Arrival differences between
trees are hops between scan chains, covered by lockup latches and the hold check, not skew.
Insertion and skew are measured at each corner on that corner's own extraction, with the kit's
maximum rules at ss, nominal at tt and minimum at ff, as the sign-off extracts.

The lane's clock gates are the kit's ``sky130_fd_sc_hd__sdlclkp``, one per engine and macro
row, enabled by ``lane_seq`` and forced on by ``scan_en`` (``test_mode | scan_en`` up to release
1.2), so that in scan capture every gate follows its enable. The layout copies a gate
whose sinks number over 1,100 or spread over a box of more than 1,000 um half-perimeter. Each
copy shares the gate's inputs and takes a part of its sinks by place. Each macro is clocked
from the gate of the engine that uses its port, on the same branch as the flop that captures
its read data.

Scan
----

Every flop is on one of sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
location after placement. A chain that passes from one root tree to another does so through a
lockup latch (``sky130_fd_sc_hd__dlxtn``), the later tree first. No chain ends on a
synchroniser's first stage. ``scan_out`` is gated by ``test_mode``.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge on the west, against the spine. Its core is
sized from the first synthesis for 45% utilisation, as (cell area + macro area) / 0.45. All pins
are on the west edge in the spine's tap order from the south: ``clk_lane`` and ``rst_n``, the
sample input, the soft output, ``clk_fec``, APB, ``pclk``, test (``test_mode``, ``scan_en``,
``scan_clk``, ``scan_in``, ``scan_out``). The 189 pins are on met3 at a 2.72 um pitch with
12 um between groups, from 759.9 um (``clk_lane``) to 1,343.3 um, so that the lane's clock pin
stands level with the middle of its logic. ``scan_clk`` is at 1,256.3 um. The pin file gives
every position.

The macros stand in four rows of two, packed from the south, with row D's top edge at
1,946.6 um. The placer leaves the outline north of 2,146.6 um empty, so that every ``clk_lane``
sink lies within about 2.8 mm of the lane's root. The data flow makes a U. It runs up the west
column through the forward transform, across the north row through the per-bin stage and the
update, and down the east column through the inverse transform to the carrier and the output.

.. list-table::
   :header-rows: 1

   * - Row
     - West macro (forward path)
     - East macro (return path)
   * - A (south)
     - ``u_intake_buf`` (512x32)
     - ``u_sym``
   * - B
     - ``u_ffw_dl128``
     - ``u_ffi_dl128``
   * - C
     - ``u_ffw_dl64``
     - ``u_ffi_dl64``
   * - D (north)
     - ``u_spec`` (512x32)
     - ``u_coef``

The macros' pins are on all four edges and the macros obstruct met1 to met4, which is all that
signals may use. Every macro therefore has a channel on every side. The channels along both long
edges of each row are at least 60 um wide (80 um between rows), and the channel east of the east
column is 40 um. Between the two macros of each row lies a 200 um band that holds the return
path's logic beside its macros. The west strip is 172 um wide beside the 512x32 macros and 375 um
beside the others. Macro top edges lie 0.8 um above a multiple of 6.9 um. The APB slave, the
``pclk`` logic and the test logic lie by their pins on the west strip.

The power grid has met1 rails and met4 and met5 straps. Met5 crosses the macros to reach their
met4 supply pins. Signals are routed on met1 to met4 only.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (release 1.5) is the same lane on a shorter die, for a spine that gives
each lane a shorter west edge. It carries release 1.4's logic exactly, the netlist of ECO 1's
synthesis, and is laid out from that netlist by the whole flow (flow variant ``compact``). Its
ports, pins, clocks, modes and port budgets are release 1.4's, and so are its macro rows,
channels and west strip. Only the empty north band is cut away.

The die height follows from what lies north of the macros. Row D's top edge is at 1,946.6 um,
its north channel ends at 2,026.6 um, and the lane's logic is capped at 2,146.6 um so that every
``clk_lane`` sink stays within reach of the root. In release 1.4 the placed cells reach
2,143.4 um, and 6,991 of them lie north of row D's channel, so the cap and not the cell area
sets the logic's extent. The derivative keeps that cap and cuts the die 116 um above it, at 830
rows between two-row margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Compact derivative
   * - Die
     - 1,585.62 x 3,160.64 um (5,011,570 um2)
     - 1,585.62 x 2,268.48 um (3,596,947 um2, 71.8%)
   * - Core
     - 1,574.58 x 3,149.76 um
     - 1,574.58 x 2,257.6 um (3,554,772 um2)
   * - Core height over width
     - 2.00
     - 1.43
   * - Macro area (two 512x32, six 256x32)
     - 1,713,352 um2
     - 1,713,352 um2
   * - Synthesised cell and macro area over the core
     - 43.9% (ECO 1's netlist)
     - 61.3%
   * - Cell and macro area over the core after the scan swap
     - 45.56%
     - 62.9% (59 to 64% held by the floorplan check)
   * - Cell and macro area over the core, placed
     - 
     - 63.6% (at most 66% held by the floorplan check)

The region that the placer may fill is release 1.4's, so the logic's overall density is release
1.4's; its spread differs, and the strip beside ``u_intake_buf`` holds more of it (review finding
CR-7). The band north of the cap carries the grid and keeps the 1% placement cap of release 1.4;
a die cut right above the cap (about 2,157 um) would keep the same region and was not tried. The pin file is release 1.4's:
every pin stands between 759.9 and 1,343.3 um from the south edge, well inside the shorter west
edge. The grid is release 1.4's with the same strap pitches, fed over the met5 straps that end
at the shorter die's edges.

What release 1.4 learned by ECO is built in from the start:

- The registers of the sample input and the soft output that take an input port or drive an
  output port, through buffering at most (``s_data``, ``s_ready``, ``m_data`` and ``m_valid``,
  66 registers), are moved beside their pins after global placement, 20 um into the core on the
  pin's row, and legalised there. Each must stand within 150 um of its pin (review finding FR-5).
  ``s_valid`` and ``m_ready`` feed logic and have no port register.
- The seven port gates' observation flops come from the netlist. They load nothing until the
  chains are stitched, so the floorplan keeps them through its removal of dead logic. One that
  hangs on its gate's output beside the macro's clock pin gets a clock buffer of its own.
- The scan trunks that carry ``scan_clk`` to the ``clk_fec`` and ``pclk`` root multiplexers use
  ``clkinv_8`` and ``clkinv_4`` inverters, so that only the lane tree loads the pin, as ECO 2
  left release 1.4.

Two changes follow from the derivative's own placement. Each soft FIFO word's 32 flops spread
over up to 470 um, because the placer groups them by bit for the read multiplexers, so a gate's
buffer whose sinks spread wider than one leaf drives is split by place into parts with a buffer
each; a part that holds a macro's clock pin keeps its buffer beside the gate. After the flow's
repair on extracted wires, further balancing rounds on the routed database bring the lane
tree's branches closer to the latest branch without delay cells. Every signal input keeps a
buffer at its pin, held from timing repair.

The trees, their limits and the measurements are those of release 1.4, in both modes at every
corner on each corner's own extraction, with the clock pin slew held at least 10 ps under the
sign-off's 150 ps at tt.

85 MHz speed grade
~~~~~~~~~~~~~~~~~~

The 85 MHz grade (release 1.6) is the compact derivative for a spine whose ADC runs at
680 MS/s. ``clk_lane`` is that clock divided by eight, 85 MHz (11.764 ns), with a setup
uncertainty of 0.353 ns, 3% of the period as at 80 MHz. ``clk_fec``, ``pclk`` and ``scan_clk``,
the modes, ports, port budgets, crossing bounds and tree limits are release 1.5's. The port
budgets stay absolute, as the spine gives them, so the time that the lane keeps for a
``clk_lane`` port path shrinks by 0.714 ns, the period's 0.736 ns less the uncertainty's
0.022 ns.

The grade carries ECO 1's RTL with the testbench's cycle behaviour unchanged: the first soft
word of a data slot at D + 827, the coefficient read and write offsets, the 512-cycle interval
and at most 1,100 cycles of latency all count in ``clk_lane`` cycles, so the block rate rises
with the clock, by 85/80. It is synthesised afresh against its own SDC, which equals the lane's
but for ``clk_lane``'s period and setup uncertainty, and laid out by the whole flow (flow
variant ``85mhz``) on the compact derivative's outline, with its pin file, grid, macro rows and
scripts. The synthesis gives the compact derivative's netlist byte for byte, because it does
not map by the period, so the closure is the layout's. A path that placement, sizing and the
tree cannot close is fixed by moving logic across existing registers without adding a cycle.
No useful skew is used: the lane tree's limits leave it about 0.05 ns.

The testbench runs at the grade's period with one change. At 11.764 ns no phase of a
free-running 40 ns ``pclk`` lets the coefficient collision test reach two exact collisions in
one block, whose distance the schedule fixes, so its planner (``tb/collision_phases.svh``) aims
each collision on its own, and the clock generator of ``tb/demod_lane_tb.sv`` can lengthen one
``pclk`` low phase between them. ``pclk``'s phase against ``clk_lane`` then moves, as between
unrelated clocks, at 12.5 ns too. No period gets shorter than 40 ns, and no check changes.

.. list-table:: Time for each path class at ss (``func``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path class
     - Budget
     - 80 MHz
     - 85 MHz
   * - ``clk_lane`` register to register
     - period less setup uncertainty
     - 12.125 ns
     - 11.411 ns
   * - SRAM read, from the falling edge to the flop at the pins
     - half period less setup uncertainty
     - 5.875 ns
     - 5.529 ns
   * - Sample input (``s_valid``, ``s_data``) to its register
     - period less 5.0 ns, from the mean arrival, less uncertainty
     - 7.125 ns
     - 6.411 ns
   * - ``s_ready`` register to pin
     - period less 5.0 ns, from the mean arrival, less uncertainty
     - 7.125 ns
     - 6.411 ns
   * - Crossings between the functional clocks, reset pins
     - 11.1 ns, clock latency ignored
     - 11.1 ns
     - 11.1 ns
   * - Test ports in ``func``
     - 10.0 ns from the mean arrival
     - held by case analysis
     - held by case analysis
   * - ``clk_fec`` (soft output) and ``pclk`` (APB) paths
     - unchanged clocks and budgets
     - as release 1.5
     - as release 1.5

Each figure still loses the 5% late and early derates, the cell's setup time and the tree's
skew between launch and capture. The test ports carry no path in ``func``: ``test_mode`` and
``scan_en`` are held at 0 by case analysis, ``scan_out`` is gated by ``test_mode`` and so is
constant, and ``scan_in`` has the 11.1 ns bound of an asynchronous input. Their 10 ns budget
would leave 1.411 ns at 85 MHz, against 2.125 ns at 80 MHz. In ``shift`` every tree runs from
``scan_clk`` at 50 ns, which the grade does not change.

Release 1.5's layout at 80 MHz has +0.455 ns of setup at ss, on a soft output whose clock the
grade does not change. Timed at 11.764 ns, its ``clk_lane`` paths lose 0.714 ns each: the worst
register path goes from +0.624 to -0.090 ns, the sample input from +0.956 to +0.242 ns and
``s_ready`` from +1.968 to +1.254 ns, and the half-cycle SRAM reads keep +2.635 ns. The limits
and targets that change or are added:

- Power: the workload at tt at most 147.6 mW (release 1.1's 139.0 mW goal at 85/80 of the
  clock). The IR-drop analysis counts 6.375 mW a macro, 6 mW at 80 MHz scaled by the clock.
- Port paths: besides every port register of the sample input and the soft output, every cell
  on such a port's path stands within 150 um of its pin (review finding CR-6). The path is each
  buffer, delay cell and inverter between the pin and its register, and for ``s_valid`` and
  ``m_ready``, which feed logic, their repeaters and the gates that read them; the logic behind
  those gates is the intake's and the FIFO's and is not bounded. The flow moves every such cell
  that stands over 120 um from its pin to the pin's side after the tree's repair and again on
  the routed database, and repairs hold after each move.
- The trees keep their limits in both modes at every corner on each corner's own extraction,
  with the SDC's derates: ``clk_lane`` 3.5 ns and 0.6 ns, ``clk_fec`` and ``pclk`` 3.0 ns and
  0.5 ns. The clock pin slew stays at least 10 ps under the
  sign-off's 150 ps at tt, hold buffers under 8% of the cell area, and the SRAM inputs keep
  their extra 0.1 ns of hold at tt and ff.

ECO 3: soft beat order
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is the 85 MHz grade with the two symbol fields of every soft beat swapped: bits
[14:0] of ``m_data`` carry symbol 2k+1 and bits [29:15] symbol 2k, and bits 30 and 31 keep their
places (interface specification, Soft output). The change is made on release 1.6's routed
database in the metal layers alone, as on a block whose base layers are already made.

In the RTL (``eco3/rtl.patch`` on the grade's copy) the FIFO's output register drives
``soft_beat``, and ``m_data`` is ``{soft_beat[31:30], soft_beat[14:0], soft_beat[29:15]}``.
The register, the FIFO and the rest of the lane are unchanged, and nothing in the lane reads
``m_data``. Synthesis gives the grade's netlist with only the port nets renamed: register bit
i of ``u_soft_fifo.m_data`` drives pin (i + 15) mod 30 for i below 30.

In the grade's layout each of ``m_data[29:0]`` is driven from its register through three to six
cells (repair buffers, the output buffer and hold delay cells) within 118 um of its pin, and the
last of them drives the port net alone. For each pair of bits b and b + 15 those two last cells
trade port nets. Every cell of a path stays behind its register, so the hold delay that the path
was given stays with it, and the registers' Q nets, which also carry the scan chains, keep their
wires. Where a port net's old wire uses via3 or met4, removing it would change those masks, so
that pair trades the nets into its last cells' inputs instead and both port nets keep their
wires. On release 1.6 this holds for ``m_data[4]`` alone: ``output517`` then ends register bit
19's path and ``hold8337`` (a ``dlygate4sd1_1``) ends bit 4's. Each layout records the pins that
it reconnects.

No cell is added, removed, resized or moved, fill, taps and decaps included, so every layer of
the cells is unchanged. The 30 changed nets are routed again on met1 to met3 while every other
net keeps its wires, and the metal fill is redone. The masks that may change are mcon, met1,
via, met2, via2 and met3, because each new route reaches a cell's li1 pin through mcon and the
pins lie on met3. Via3, met4, via4 and met5 must not change: met4 and met5 carry the grid, and a
metal-only change that stops at met3 leaves four masks fewer to make. The sign-off's frozen check
holds the base layers, pins, pin order, outline, ports and clock tree against release 1.6's
final layout, and the four upper layers wire by wire.

Pins b and b + 15 lie 15 pitches of 2.72 um apart, so a swapped net runs about 41 um further
between the last cell and its pin, and detours round the other port nets add more: on the
released layout the 30 nets take 40 to 145 um, 53 um more than release 1.6's on average. The
layout stops if a changed net takes more than 200 um. In 26 of the 30 paths the last cell is a
hold delay cell, whose delay grows steeply with load, so each register's path loses 0.044 to
0.334 ns of setup at ss, and bit 4's path 0.424 ns, because the pair rule puts ``hold8337`` on
it. Against the soft output's budget (valid 6.1 ns before the ``clk_fec`` edge, held 0.5 ns
after it), release 1.6 kept +0.435 ns of setup at ss in ``func`` (``m_data[31]``) and +0.426 ns
of hold at ff (``m_data[0]``); release 1.7 keeps +0.260 ns (``m_data[19]``, +0.255 ns by the
sign-off) and +0.458 ns (``m_data[15]``), and the hold of every path improves. The longer nets also move the last cell
of ``m_data[12]``'s path to 149.8 um from its pin, against the port path rule's 150 um. Every
other path class stays within 0.02 ns of release 1.6.

Respin at 85 MHz
~~~~~~~~~~~~~~~~

Release 1.8 is the next tape-out of the 85 MHz lane. It carries release 1.7's function from the
base layers up: the grade's RTL with ECO 3's beat order (``eco3/rtl.patch``), and the ID
register's minor version set to 1 (0x534E_0101, ``respin/rtl.patch``) so that software can tell
the beat order. It is synthesised afresh against the grade's SDC and laid out by the whole flow
(flow variant ``respin``) on a die of at most 3,000,000 um2, with release 1.4's pin file. Clocks,
modes, ports, port budgets, crossing bounds and tree limits are the grade's.

Outline
^^^^^^^

On the grade's outline the standard cells fill about a third of the core outside the macros.
The respin keeps the die width, since the spine fixes the lane's depth, and cuts the height to
691 rows between two-row margins, so 1,585.62 x 1,890.40 um (2,997,456 um2). The four macro
rows take 1,628.08 um of the 1,879.52 um core height, and the channels along the rows take the
remaining 251.44 um.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 85 MHz grade
     - Respin
   * - Die
     - 1,585.62 x 2,268.48 um (3,596,947 um2)
     - 1,585.62 x 1,890.40 um (2,997,456 um2)
   * - Core, height over width
     - 1,574.58 x 2,257.6 um, 1.43
     - 1,574.58 x 1,879.52 um, 1.19
   * - Core outside the macros
     - 1,841,420 um2
     - 1,246,103 um2, of which 41,096 um2 are the rows' keep-outs round the macros
   * - Standard cells synthesised
     - 466,475 um2 (47,357 cells)
     - 465,417 um2 (47,103 cells)
   * - Cells and macros over the core, synthesised
     - 61.3%
     - 73.6%
   * - The same after the scan swap
     - 62.9%
     - 75.5% (522,562 um2 of cells)
   * - Cells with taps and hold buffers, routed
     - 627,561 um2 (release 1.6)
     - about 620,000 um2 expected; 609,227 um2 on the released layout
   * - Routed cells over the region that rows reach outside the macros
     - 35%
     - about 52% expected; 50.6% on the released layout

The routed density is the figure that matters for routing. The grade places at a target density
of 0.70, which holds locally in its busy regions, and a block on met1 to met4 with a final 68%
routed clean where 74% did not. About 52% overall leaves the busy regions near 0.70, as on the
grade. The synthesis of the respin's RTL gives 254 cells fewer than the grade's, from the changed
ID constant, the lane reset's synchroniser and the mapper's choices; its netlist is the respin's
own and is proven equivalent to the patched RTL.

Macro rows and channels
^^^^^^^^^^^^^^^^^^^^^^^

The two columns keep the U of the data flow and the grade's arrangement across the die: the
west column's west edge 171.6 um (512x32 macros) or 374.9 um (the others) from the core's edge,
a 200 um band between the columns for the return path's logic, and 40 um east of the east
column. On the grade the placer put 35.5% of the cell area in the middle band, 34.8% in the west
strip beside rows B and C, 15.7% north of row D (the per-bin stage and the update between
``u_spec`` and ``u_coef``), and the rest in the row channels and the south. On the respin the
north band is gone, and that logic moves to the channel between rows C and D and to the middle
band, whose density was 56% on the grade.

What sets the channels is the macros' pins. Each macro has its write port and its port-0 read
data on met4 along its south edge (70 to 74 pins), its port-1 read data and clock on met4 along
its north edge (34 to 35 pins), and a few address and select pins on met3 on its west and east
edges, and the macros obstruct met1 to met4. So every row needs a channel below it, where its
busier edge lies, and above it, and the rows are packed from the south with the widths below.
Macro top edges stay 0.8 um above a multiple of 6.9 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channel
     - Grade
     - Respin
     - Pins that it serves
   * - South of row A
     - 60 um
     - 48.0 um
     - 146, both macros' south edges
   * - Rows A to B, B to C
     - 80 um
     - 57.9 um
     - 69 and 148, 68 and 148 (north and south edges)
   * - Rows C to D
     - 80 um
     - 59.6 um
     - 68 and 146
   * - North of row D
     - 80 um, then the logic's cap
     - 28.1 um
     - 69, both macros' north edges

Rows B and C (397.5 um) and the 57.9 um channels make a 455.4 um pitch, exactly 66 steps of
6.9 um, so those rows need no padding to reach the grid. Row D takes the next grid step, which
gives its channel 59.6 um. The top edges are then at 470.0, 925.4, 1,380.8 and 1,856.9 um. Row
channels of the first floorplan's 60 um would reach the grid only at 64.8 um, and leave 34 um
south of row A for its 146 pins and 21 um north of row D, so the respin keeps 57.9 um between
rows, 2.1 um under that rule. The rows stop 2.72 um above and below each macro and 2.76 um
beside it, so the router has free tracks at the pins. The north channel leaves 25 um of rows for
69 pins, which the router reaches from met3 along the channel. As on the grade, the placer may
fill the row channels to 40%, and the west 60 um of each channel's mouth and the east channel to
10%. The north and south channels are capped at 40% like the row channels, because without a
cap the placer packs the derotator's table look-up into the south channel, which then overflows
the global route (``runs/respin-02.rst``).

West strip and pins
^^^^^^^^^^^^^^^^^^^

The pins stand between 759.9 and 1,343.3 um from the south edge, beside rows B (527.9 to
925.4 um) and C (983.3 to 1,380.8 um) and the channel between them, where the west strip is
374.9 um wide. The 66 port registers are moved 20 um into the core on their pins' rows after
global placement, and every cell on a sample-input or soft-output port path that stands over
120 um from its pin is moved beside it after the tree's repair and twice on the routed
database, the second time after the last hold repair. The strip beside rows B and C and the
channel between them offer about 320,000 um2 of rows, against 208,000 um2 of cells that the
grade placed in its strip there.

The placer does not keep the soft FIFO there. It places the intake, the APB slave, the forward
transform's registers and the lane's control beside the pins, and 71% of the FIFO's 2,238 cells
south of row B, beside ``u_intake_buf`` (review finding RR-1). No region holds the FIFO at its
pins, because one that did (5.5 to 305.5 um across, 700 to 1,160 um up) pushed the rest of the
logic out and overflowed the global route at the strip's corner by row C
(``runs/respin-01.rst``).
With the FIFO in the south the strip routes clean. Its cost falls on the paths from ``m_ready``
to the FIFO's read multiplexer, whose repeaters the port path rule holds at the pin: after their
move each buffer and inverter on a port path whose output edge is slower than 0.3 ns at ss takes
the next drive of its cell until it is not. Delay cells and the input buffers held at the pins
keep theirs.

Power grid
^^^^^^^^^^

The grid is the grade's drawing on the new core: met1 rails, met4 straps of 1.6 um at a 27.14 um
pitch, met5 straps of 1.6 um at a 27.2 um pitch, which are the block's supply pins, and met5
over the macros to their met4 supply rings. The two nets' met4 straps lie over 15% of the met4
tracks and block 19% with their spacing, as on the grade, whose channels were wider. The
shorter die shortens every path from a met5 pin to a cell, and the eight macros draw 6.375 mW
each in the drop analysis, as on the grade (0.048% there).

Clock trees
^^^^^^^^^^^

The trees are built by the grade's scripts. The lane's root multiplexer stands by the west edge
where the farthest sink is nearest to both clock pins: at (17.5, 1030.4) um, 270 um from
``clk_lane`` and 226 um from ``scan_clk`` (grade: 335 um and 161 um). The way from ``scan_clk``
is slower than its length, because the pin also drives the trunk's first inverters, so every
lane sink is 0.086 ns later in ``shift`` than in ``func`` at ss. The root stays where the tree
step puts it, because a root moved north to balance the two pins lengthens the branches to the
south and makes the tree's latest sink later in both modes (``runs/respin-01.rst``).

Two steps are added to the grade's. After the tree is built, each express inverter whose loads
pass a hub's 0.30 pF is split by place into parts with an inverter of its cell each, and the
delay cells ahead of hubs and gates are chosen afresh, because the stand-in branch's first
express inverter takes the leaf gates of 64 FIFO words besides its hubs, and unsplit its slow
edge makes the FIFO words the tree's latest sinks. On the routed database,
after the grade's trim and its sharper hub and leaf cells, the branch trim runs again. Its hub
step slows hubs that end early, so the grade's rule for sharp edges runs once more after it: a
hub whose leaf feeds a register clock pin over 0.2 ns at ss, with a leaf input edge over 0.45 ns,
takes the next faster inverter. Last, each leaf whose sinks start over 0.45 ns before the latest
sink gets delay cells ahead of it, aimed at 0.3 ns short of the latest, as the grade does for
its port gates. Leaves of SRAM clock pins are left alone, because a later macro clock takes from
the SRAM inputs' hold margin.

Reset branch
^^^^^^^^^^^^

The lane reset asserts just after a clock edge (Control, Resets), so a clear that it drives
must settle at ``u_coef`` before the next edge. Its net reaches about 9,000 flops, and the
flow's repair builds its buffers, with hold buffers among them, for the release edge, whose
recovery check allows most of a cycle: its slowest recovery path reaches a flop 10.7 ns after
the synchroniser's clock at ss, too late for a register behind ``u_coef`` to clear before the
next edge. So after the tree step the registers whose outputs reach an input of ``u_coef`` or
the enable of its port gate through logic take their clear or preset pin from a buffer of their
own at their middle, ``reset_branch_coef``, fed from the net that the synchroniser's test
multiplexer drives. They are 15: port 0's select, write enable and collision register, the port
gate's select, and the forward transform's 11 output tags behind port 1's select and address.
The flow's later repairs size the branch: it is a ``buf_2`` at (366.6, 1142.4) um behind two of
the repair's buffers from the multiplexer, and drives six of the tags and two buffers for the
other nine registers. The flow's hold repair leaves the branch's removal checks alone, because
the delay cells with which it would pad them for margin, on the branch or at the tree's root,
delay the assertion as much. The release passes removal by itself (+0.32 ns at ff), and the
sign-off judges it. The project's reset measurement times the assertion at each corner with the
clear arcs on: it reaches the port gate's enable 1.780 ns and port 0's select 2.211 ns before
the next edge's setup time at ss.

Antenna ECO
^^^^^^^^^^^

The router checks antenna rules with credit for a driver's diffusion on every layer, and cures
what it finds with metal bridges. The sign-off's check gives a macro's input no such credit on
met4. The router leaves one such net: from ``rebuffer5593`` to ``u_ffw_dl128.u_mem/din0[6]``
it crosses the crowded rows at x = 368 um over a 62 um met4 bridge, 1,741 times the pin's gate
area against the sign-off's 400. An ECO on the routed database moves the buffer beside the pin
and routes its two nets again, so the long wire lies on the buffer's input, whose gate passes
(``runs/respin-02.rst``, layout G). It names the cells of this database and stops if they
differ.

.. include:: spec/verification.rst
