Snezka-DEMOD lane integration notes
===================================

``demod_lane`` is delivered to the chip as one flat hardened block for sky130hd. Its standard
cells and eight SRAM macros from the kit fill a 2:1 outline whose long west edge lies against
the spine, and every pin stands on that edge. The chip places 24 copies of the block, one per
lane. The block's ports, protocols and registers are given in the interface specification,
and its design in the specification. Release 1.5 adds a shorter outline of the same lane for a
spine with a shorter lane pitch (see Compact derivative).

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - View
     - Content
     - Built by
     - Status
   * - GDS
     - The routed layout with the kit's SRAM layouts merged in
     - ``make views``
     - built, not in the repository
   * - LEF
     - Outline, pins, obstructions and the supply pins on met5
     - ``make views``
     - built, kept in ``views/``
   * - Liberty
     - A timing model for each mode (``func``, ``shift``) at each corner (ss 1.60 V 100 C,
       tt 1.80 V 25 C, ff 1.95 V -40 C)
     - ``make views``
     - built, kept in ``views/``
   * - Netlist
     - Verilog of the routed block with the scan chains stitched
     - ``make views``
     - built, not in the repository
   * - SPEF
     - Parasitics of the routed block, one file per corner, extracted with the kit's rules and
       via resistances as the sign-off extracts them
     - ``make views``
     - built, not in the repository
   * - SDC
     - ``constraints/demod_lane.sdc`` followed by ``constraints/macro_clock_pins.sdc``, as the
       sign-off reads them, resolved on the layout for each mode at each corner, because the
       port budgets count from a register chosen at that corner's mean clock arrival
     - ``make views``
     - built, not in the repository
   * - Pin file
     - ``demod_lane.pins.csv`` with each pin's order, port, group, edge, layer and
       position in um
     - ``make floorplan``
     - written at each floorplan

The pin file is written by the pin script into the layout flow's results folder
(``build/flow/orfs/results/sky130hd/demod_lane/base``). ``make views`` writes every view into
``build/views``, each in a session of its own with one corner loaded. The timing models are
written without the clock pins' driving cell, which the chip's own tree replaces. The pin file,
the LEF and the six timing models are also kept in ``views/`` and are compared with every
rebuild by the sign-off. ``make views-commit`` renews them and ``make check-views`` checks the
views against the layout. From release 1.4 the views are written from ECO 2's layout
(``build/demod_lane_eco2``), at each corner's own extraction; the committed ones were renewed at
9ac4488. Release 1.3's came from ECO 1's layout (b5ec99a), and up to release 1.2 they came from
the routed layout of v1.1's release run (bf514d4).

The insertion figures below count from each clock pin with the constraints' ``clkbuf_8`` driving
it, as the sign-off times it, while the timing models leave that driver out. In ``shift`` the ``scan_clk`` pin
drives the lane's root multiplexer and the first inverters of the ``clk_fec`` and ``pclk`` scan
trunks (about 69 fF in all since release 1.4, about 81 fF on the respin, whose root multiplexer
stands 226 um from the pin), so a weaker driver on the chip makes all three trees later in
``shift``, the lane tree by the most.

Each corner has its own SPEF, and a timing model is written and checked with the SPEF of its
own corner. The chip must time the block with the same pairing.

.. list-table:: SPEF and timing model of each corner
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Extraction rules
     - SPEF
     - Timing models
   * - ss, 1.60 V, 100 C
     - kit's maximum
     - ``demod_lane.max.spef``
     - ``demod_lane.func.ss.lib``, ``demod_lane.shift.ss.lib``
   * - tt, 1.80 V, 25 C
     - kit's nominal
     - ``demod_lane.nom.spef``
     - ``demod_lane.func.tt.lib``, ``demod_lane.shift.tt.lib``
   * - ff, 1.95 V, -40 C
     - kit's minimum
     - ``demod_lane.min.spef``
     - ``demod_lane.func.ff.lib``, ``demod_lane.shift.ff.lib``

The SPEFs are copies of the project's own extraction of the routed layout
(``build/parasitics``), made with OpenRCX, the kit's rule files
(``rules.openrcx.sky130A.max.calibre`` and the like) and the cut resistances of the kit's
nominal technology LEF. This is the extraction that the sign-off makes, so the models carry the
same wire delays as the sign-off's timing. ``scripts/extract_corner.tcl`` makes it for each
final layout, and its files equal the sign-off's parasitics but for the date line
(``runs/parasitics-01.rst``). From release 1.4 every timing figure of the project's scripts is
taken at its corner's own extraction in the same way. The platform's typical rules, which the
layout flow uses, give the lane tree about 0.1 ns less insertion at ss and are not used for any
view.

``make check-views`` also holds each view against the layout it was written from. The LEF must
match the die and the pin file. Each timing model is compared with flat timing of the routed
layout in the same mode and corner, with that corner's SPEF, at the first, middle and last port
of each interface and at one input and one output of each. Inputs are compared by their setup
and hold constraints at the port's slew from the ``buf_4`` driver, and outputs by their
clock-to-output delay at the 20 fF load, with the constraints' 5% derate applied to the model's
delay arcs as the chip applies it. The tolerance is 20 ps, under half the 50 ps hold uncertainty
of every port budget. Each resolved SDC is compared, constraint by constraint (clocks,
uncertainty, case analysis, port delays with their reference clock and pin, exceptions, derates,
transition limit, loads and driving cells), with the SDC files that the release's sign-off
configuration lists for the mode, read in its order on the same layout. On ECO 2's layout of
release 1.4 (``make check-views`` on the working build of 87c945c, whose final layout is the
release run's) every SDC matches (958 constraints in ``func`` and 976 in ``shift`` at each
corner), and the largest differences between model and flat timing are these, as on 9ac4488:

.. list-table:: Largest difference between the timing model and flat timing, ps
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Mode, corner
     - Sample
     - Soft
     - APB
     - Test
     - Resets
     - Arcs
     - SDC
   * - ``func`` ss
     - 5.1
     - 6.8
     - 17.2
     - untimed
     - untimed
     - 44
     - equal
   * - ``func`` tt
     - 3.1
     - 5.5
     - 9.5
     - untimed
     - untimed
     - 44
     - equal
   * - ``func`` ff
     - 2.0
     - 1.9
     - 5.7
     - untimed
     - untimed
     - 44
     - equal
   * - ``shift`` ss
     - 4.1
     - 10.1
     - 16.0
     - 10.8
     - 4.7
     - 64
     - equal
   * - ``shift`` tt
     - 2.8
     - 3.4
     - 9.5
     - 6.9
     - 3.8
     - 64
     - equal
   * - ``shift`` ff
     - 2.0
     - 2.2
     - 9.2
     - 9.7
     - 4.1
     - 64
     - equal

Outline and pins
----------------

The die is 1,585.62 um wide and 3,160.64 um high. The core lies 5.52 um inside its east and
west edges and 5.44 um inside its north and south edges, 1,574.58 um by 3,149.76 um. The macro
rows and channels inside it are given in the specification under Floorplan. Signals inside
the block use met1 to met4, and its power grid uses met4 and met5. The chip reaches the block
at its pins and joins its grid on met5.

The 189 pins lie on met3 on the west edge, 2.72 um apart with 12 um between groups, in the
spine's tap order from the south. Within a group they follow the order of the table, buses from
bit 0 up. The block starts at 759.90 um so that ``clk_lane`` stands level with the middle of the
lane's logic, and ``scan_clk`` (1,256.30 um) enters near it too.

.. list-table:: Pin groups from the south
   :header-rows: 1
   :widths: 12 54 20 14

   * - Group
     - Ports
     - First pin, um from the south edge
     - Pins
   * - lane
     - ``clk_lane``, ``rst_n``
     - 759.90
     - 2
   * - sample
     - ``s_valid``, ``s_ready``, ``s_data[0:31]``
     - 777.58
     - 34
   * - soft
     - ``m_valid``, ``m_ready``, ``m_data[0:31]``
     - 881.62
     - 34
   * - fec
     - ``clk_fec``
     - 986.34
     - 1
   * - apb
     - ``paddr[0:11]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[0:31]``,
       ``prdata[0:31]``, ``pready``, ``pslverr``, ``presetn``
     - 1,001.30
     - 82
   * - pclk
     - ``pclk``
     - 1,235.90
     - 1
   * - test
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[0:15]``,
       ``scan_out[0:15]``
     - 1,250.86
     - 35

The last pin (``scan_out[15]``) is at 1,343.34 um. The I/O registers lie in the west strip
behind their pins. The pin file gives each pin's final position.

Clocks
------

``clk_lane`` is the ADC clock divided by eight, and the spine delivers it at that rate. The
lane has no divider and no port on the ADC clock. ``clk_fec`` comes from the decoders and
``pclk`` from the APB bridge, both asynchronous to ``clk_lane`` and to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 14 12 30

   * - Clock
     - Period
     - Pin
     - Insertion, at most
     - Skew, at most
     - Measured insertion and skew
   * - ``clk_lane``
     - 12.5 ns
     - 759.90 um
     - 3.5 ns
     - 0.6 ns
     - 3.382 ns and 0.555 ns at ss in ``func``, 3.406 ns and 0.555 ns from
       ``scan_clk`` in ``shift`` (release run of v1.4, abcee7d, each corner's own extraction)
   * - ``clk_fec``
     - 11.111 ns
     - 986.34 um
     - 3.0 ns
     - 0.5 ns
     - 2.312 ns and 0.042 ns at ss in ``func``, 2.735 ns in ``shift``
   * - ``pclk``
     - 40 ns
     - 1,235.90 um
     - 3.0 ns
     - 0.5 ns
     - 2.353 ns and 0.078 ns at ss in ``func``, 2.695 ns in ``shift``
   * - ``scan_clk``
     - 50 ns
     - 1,256.30 um
     - each tree's own
     - each tree's own
     - see the three trees

Insertion counts from the clock pin to the registers and macro clock pins of the tree. The
port budgets count from the mean clock arrival at the lane's registers, so the spine matches
its clocks at that point. The lane tree is held to the distributor's insertion of 3.5 ns for
that reason. The Liberty views carry each tree's measured insertion, and the spine balances
its own trees against them.

The margins are small. On release 1.4 the lane tree keeps 0.094 ns of its 3.5 ns insertion in
``shift`` at ss and 0.045 ns of its 0.6 ns skew, and on the compact derivative 0.052 ns and
0.057 ns, each at its corner's own extraction. The derivative's margin comes from a trim of the
tree on the routed database. The locked balance's delay cells come in steps of 0.2 ns and more,
so the margin depends on the layout (``runs/compact-01.rst``).

The sign-off's clock pin slew at tt is 149.82 ps on release 1.4, at the word flops of
``u_soft_fifo.g_word[13]``, which is 0.18 ps under its limit as in release 1.3. The compact
derivative has 132.25 ps. The SRAM clock pins behind the port gates' long output wires see
more. A probe with the tt Liberty put ``u_spec.u_mem/clk1`` at 0.25 to 0.29 ns. The sign-off's
clocks check passes, and ECO 2 does not touch those nets (review finding ER-8).

The macros hang on the register tree of ``clk_lane``, not on a separate macro tree. Eight
clock gates (``sky130_fd_sc_hd__sdlclkp``) below the lane's root stop the engines between
slots, one for each engine and one more for each transform's second macro row. Since v1.1, 64
more gates each clock one word of the soft FIFO, open only in the cycle that writes it, and
seven gate a macro port (both ports of ``u_intake_buf``, ``u_spec`` and ``u_sym``, port 0 of
``u_coef``), open in the cycles that select the port, the cycle after, and in reset. From
release 1.3 every gate is forced open by ``scan_en`` alone, so that in scan capture each gate
follows its enable, and each of the seven port gates also clocks an observation scan flop
(``enable_observed``) that loads its enable; up to release 1.2 every gate was open while
``test_mode`` or ``scan_en`` was 1. The chip's capture patterns must therefore model the gates'
latches (``sky130_fd_sc_hd__sdlclkp``) and the macros' read data as unknown. The layout copies a gate whose sinks are many or
widely spread, and each copy drives a part of them. The specification's clock structure section
lists every gate, its sinks and when it is open. The review of the gates is in
``doc/design_review.rst`` (FR-6 to FR-10), and the tree's trials in ``runs/cts-05.rst``. The
gates change no port: the proof against v1.0 is in the test plan (Equivalence to release 1.0).

Scan clocking
~~~~~~~~~~~~~

Each functional clock passes a root multiplexer, a kit ``mux2`` cell, where ``scan_clk``
replaces it while ``test_mode`` is 1. Every tree hangs below its multiplexer, so that its
insertion and skew are measured from one fixed cell in both modes. The limits apply to each
tree in both modes, from the pin that drives the tree. In ``shift`` that pin is ``scan_clk``, so
its route to the lane tree's multiplexer counts against the lane tree's 3.5 ns. The project's
clock tree script places each multiplexer in the west strip where the longer of its two routes,
from either pin to the tree's farthest sink, is shortest. The lane's multiplexer stands at
1,050 um, within 300 um of both pins, and takes their wires without a trunk.

Arrival differences between trees are hops between chains, not skew. A chain that passes from
one tree to another does so through a lockup latch (``sky130_fd_sc_hd__dlxtn``), with the lane
tree's flip-flops first, then those of ``clk_fec``, then those of ``pclk``. At placement the
16 chains held 503 to 620 flip-flops each, with two lockup latches (run record place-06). The
final lengths come from the routed netlist.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Pin
     - Domain reset
     - Clock
     - Synchroniser
   * - ``rst_n``
     - ``rst_lane_n``
     - ``clk_lane``
     - two flip-flops; from release 1.8 the second also samples the pin
   * - ``rst_n``
     - ``rst_fec_n``
     - ``clk_fec``
     - two flip-flops
   * - ``presetn``
     - ``rst_apb_n``
     - ``pclk``
     - two flip-flops

``rst_fec_n`` and ``rst_apb_n`` are asserted as soon as their pin falls. From release 1.8
``rst_lane_n`` is asserted at the first rising edge of ``clk_lane`` that samples ``rst_n`` low,
so the lane's registers, and the coefficient memory's inputs with them, change only just after
clock edges. In releases 1.0 to 1.7 it is asserted as soon as the pin falls (Known
limitations). Each domain reset is released on the second rising edge of its own root clock
after the pin rises. Each domain also sees the other domains' resets, through two-stage level
synchronisers at the soft-decision FIFO and the APB crossing. In ``test_mode`` the
synchronisers are bypassed and the pins drive the domain resets directly.

The reset pins may come from any clock domain of the chip. Inside the block each reaches its
synchronisers within 11.1 ns, a bound that the constraints set with no hold check. The
minimum lengths, what each reset clears and the clocks that must run are given in the
interface specification under Registers, Resets and under Resets of the lane.

Power
-----

The block has one supply pair. Its nets are ``VDD`` and ``VSS``. The standard cells' ``VPWR``
and ``VPB`` pins and the macros' ``vccd1`` pins join ``VDD``, and ``VGND``, ``VNB`` and the
macros' ``vssd1`` join ``VSS``.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 10 14 10 12 12 42

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - Offset, um
     - Use
   * - met1
     - horizontal
     - 0.48
     - 2.72
     -
     - Rails along the standard-cell rows
   * - met4
     - vertical
     - 1.6
     - 27.14
     - 13.57
     - Straps over the core, stopping 2 um short of each macro
   * - met5
     - horizontal
     - 1.6
     - 27.2
     - 13.6
     - Straps over the whole core, macros included, with vias to the macros' met4 supply
       rings. These straps are the block's supply pins.

The static drop limit of the block is 3% of the supply on each rail, 54 mV at the typical
1.80 V, with the power of the bench's workload and 6 mW taken for each macro. This limit is
the block's share of the chip's drop budget. The drop of the chip's own grid, from its supply
pads to the block's met5 pins, adds to it, so the chip's grid is held to what the chip's
budget leaves after the block's share. The block's drop is measured with its supply fed at
its met5 pins. The sign-off measures both; the figures are in the Sign-off section below.

The workload's power at tt was 154.42 mW in v1.0 and 134.94 mW in v1.1, after the clock gates
of the power recovery. By class, from OpenROAD's ``report_power`` with the workload's activity,
the flip-flops fell from 38.0 to 30.1 mW, the SRAM macros from 27.3 to 20.1 mW, the clock tree
from 23.5 to 19.6 mW and the other logic from 17.1 to 16.5 mW. The figures by class and unit
are in ``runs/power-01.rst`` (v1.0) and ``runs/power-02.rst`` (v1.1).

SRAM models
-----------

The block holds six ``sky130_sram_1kbyte_1rw1r_32x256_8`` and two
``sky130_sram_2kbyte_1rw1r_32x512_8`` from the kit. Their Liberty is given at the typical
corner only (1.80 V, 25 C). The constraints use that view at every corner with a derate of
10% each way, and keep 0.1 ns of hold margin at every macro input beyond the 50 ps of clock
uncertainty, at tt and ff. The view limits the slew at the address and mask pins to 0.04 ns,
which no cell of the kit meets, so the flow reads a run-time copy without that limit and the
constraints hold those pins to the design's 1.0 ns. A run-time copy of the LEF gives each
macro input an antenna gate area, which the kit's LEF lacks.

The design's SDC (``constraints/demod_lane.sdc``, and ``constraints/demod_lane_85mhz.sdc`` for
the 85 MHz releases) sets the hold margin as 0.15 ns of hold uncertainty on the sixteen macro
clock pins, with no setup figure. A pin's uncertainty replaces its clock's at that pin for setup
as well as hold, so on that SDC alone the setup checks into the macros carry no uncertainty.
``constraints/macro_clock_pins.sdc``, read after it, gives each pin both figures. Only
``clk_lane`` reaches these pins in ``func`` and ``scan_clk`` in ``shift``, but the sign-off
judges a pin's figure against every clock of the mode, so they take the largest: ``pclk``'s
1.2 ns in ``func``, 0.825 ns more than ``clk_lane``'s (0.847 ns at 85 MHz), and ``scan_clk``'s
1.5 ns in ``shift``.

* Every release's sign-off configuration reads the design's SDC followed by the pins file in
  both modes.
* Each release's hand-off SDC views and timing models are written from the same two files, and
  ``make check-views`` (and its kin) compares each written SDC with the files that the
  release's sign-off configuration lists. The timing models are the same with or without the
  pins file, since no port path starts or ends at a macro clock pin.
* The project's measurements read both files.
* Synthesis, the flow's repairs and the ECOs of every release read the design's SDC alone (the
  design's SDCs and the flow settings that name them are fixed by the specification), so every
  layout was repaired with no setup uncertainty at the macro inputs (Known limitations).

On both files the worst setup into a macro input at ss in ``func`` is 5.993 ns on release 1.4,
4.411 ns on 1.5, 3.567 ns on 1.6 and 1.7 and 4.379 ns on 1.8, each 1.2 ns less than on the
design's SDC alone, and in ``shift`` at least 43.893 ns (``make -j 2 macro-setup-report`` on
``eaa3763`` with the released layouts, ``runs/release-16.rst``, as on ``f44183b``).

These figures rest on the typical view and are estimates:

* the setup and hold slack of every path that starts or ends at a macro, above all the read
  data that leaves each macro after the falling edge and is registered at the next rising
  edge
* the hold margin at the SRAM inputs at tt and ff
* the macros' share of the power, taken as 6 mW each, and the static drop that follows from it

Known limitations
-----------------

* The latency requirement holds while the decoders keep the soft FIFO draining and CTRL.enable
  stays 1. Every block's first soft decision then enters the FIFO within 1,084 cycles of its
  last sample, at any pace of input. A block whose slots wait for FIFO room or for CTRL.enable
  takes longer by the wait, and by up to 256 cycles more. To keep the bound, the intake may hold
  a block's last beat for up to 258 cycles when the block arrives 511 to 768 cycles after the
  previous block's data slot. The interface specification gives the conditions under Throughput
  and latency.
* The block holds 47,880 to 57,417 standard cells at synthesis in v1.0, for ``IQ_W`` from 9 to
  12, and 47,341 in v1.1 at ``IQ_W`` = 9, against the planned 40,000 (run records synth-01 and
  release-04). The trial synthesis of v1.0 (``make synth IQ_W=N``) gave 47,880 cells at
  ``IQ_W`` = 9, 50,298 at 10, 54,624 at 11 and 57,417 at 12. ECO 1's netlist, which releases 1.3
  to 1.5 carry, has 47,349. ``IQ_W`` = 9 comes nearest 40,000 cells and is still 18% over. The
  count is stated, and no function was cut or padded to move it.
* On release 1.4 the sample and soft output registers lie up to 903.4 um and 390.1 um from their
  pins by ``scripts/port_registers.tcl`` (review finding FR-5 gave 481 um and 436 um from a trial
  layout). Their port budgets are met. The compact derivative holds all 66 within 52.5 um.
* The carrier phase unwrap slips at low Es/N0, below 5 dB for OQPSK and below 11 dB for 8PSK.
  An OQPSK slip loses the rest of its segment.
* The timing offset is specified for ``abs(tau)`` of 16 samples at most.
* Only ``func`` and ``shift`` are timed. A capture cycle on ``scan_clk`` is not constrained.
* Releases 1.0 to 1.8 were synthesised and laid out on the design's SDC alone, which gives the
  macros' clock pins no setup uncertainty (SRAM models), so the flow's repairs saw 1.2 ns more
  setup slack into the macros than the sign-off times. Signed off with the pins file, releases
  1.4 to 1.8 keep at least 3.567 ns of setup into a macro input at ss.
* On release 1.5 the cells on the port paths (besides the port registers) stand up to 424.7 um
  from their pins, 91 of 215 beyond 150 um (review finding CR-6); the 85 MHz grade holds every
  one within 117.9 um. For ``s_valid`` and ``m_ready`` the rule reaches the gates that read
  them; the logic behind those gates reaches 605 um and 465 um from the pins on the grade
  (review finding GR-4).
* On release 1.7 the last cell of ``m_data[12]``'s path stands 149.8 um from its pin, against
  the port path rule's 150 um, and the soft output keeps +0.260 ns of setup at ss
  (``m_data[19]``), against +0.435 ns on release 1.6 (review findings E3R-2 and E3R-4). Its ID
  register reads as release 1.6's (E3R-6).
* On the respin (release 1.8) the soft FIFO's registers lie beside ``u_intake_buf``, south of
  their pins, and the lane tree keeps 0.217 ns (``func``) and 0.131 ns (``shift``) of its
  3.5 ns insertion at ss and 0.070 ns of its 0.6 ns skew, each corner at its own extraction
  (review findings RR-1 and RR-3).
* Releases 1.0 to 1.7 assert the lane reset as soon as ``rst_n`` falls. A fall within about
  50 ps before the ``clk_lane`` edge that ends a cycle presenting a write to ``u_coef`` (an
  update's write-back or an APB coefficient write) moves port 0's select and write enable
  inside the macro's setup and hold window. The bin can then hold some bits of the new word
  and some of the old, or be selected without a clean write enable. With adaptation on, about
  one lane reset in 500 meets that window. The bin then stays wrong until the host writes it,
  and no status bit shows it. On these releases the host must seed the coefficients again
  after a lane reset that may have met an update or a coefficient write. Release 1.8 asserts
  the lane reset at a clock edge and keeps every coefficient whole (interface specification,
  Registers, Resets).
* The project's equivalence proofs (``make eqcheck`` and its kin, with free registers) passed
  the respin's synthesised netlist against two copies of its RTL with planted changes: the ID
  constant set to 0x534E_0100 or to 0xA5A5_5A5A, and ``m_data[31]`` inverted at the port. They
  are therefore no evidence for a register's constant input or an output's polarity; the
  benches are (the unit APB bench on the ID, the top-level bench and the sign-off's gate-level
  runs on the soft output). With registers paired one to one the proof ends undecided, because
  synthesis merges and copies registers.
* The 85 MHz grade's lane tree keeps 0.067 ns (``func``) and 0.046 ns (``shift``) of its 3.5 ns
  insertion at ss, and 0.053 ns of its 0.6 ns skew. Its global routing ends with 2,579 tracks
  over the adjusted capacity on 1,951 gcell edges, all with free tracks, against 1,039 on the
  compact derivative, and detailed routing ends clean.

Sign-off
--------

The figures below come from the release run of v1.4 (abcee7d, ``runs/release-07.rst``):
``make signoff`` on a clean checkout, which rebuilt the lane from the RTL to GDS with both ECOs,
ran the sign-off command with ``--record`` on ECO 2's configuration and then the project's
measurement scripts, each timing script on its corner's own extraction. The verdict was
SIGNOFF PASS with 30 checks (lock, levels, faults and record not applicable), and all 16
measurement checks passed. Earlier releases are recorded in ``runs/release-03.rst`` to
``runs/release-06.rst``. Figures that rest on the SRAMs' typical-only models are estimates.

.. list-table:: Targets and results
   :header-rows: 1
   :widths: 36 24 40

   * - Target
     - Limit
     - Result
   * - Sign-off in ``func`` and ``shift``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - Setup at ss, tt and ff after routing
     - no negative slack
     - worst +0.295 ns at ss, +2.281 ns at tt, +3.071 ns at ff; +17.819 ns in ``shift`` at ss
   * - Hold at ss, tt and ff, both modes
     - no negative slack
     - least +0.128 ns at ff (``u_ffi_dl128`` address input); +0.249 ns at tt by the project's
       script
   * - Hold margin at the SRAM inputs at tt and ff (estimate)
     - 0.1 ns at least
     - least 0.228 ns (ff), 0.349 ns (tt)
   * - Hold buffers
     - under 8% of standard-cell area
     - 1.62%
   * - ``clk_lane`` tree insertion and skew, both modes
     - 3.5 ns and 0.6 ns
     - 3.382 ns and 0.555 ns at ss (3.406 ns and 0.555 ns in ``shift``)
   * - ``clk_fec`` and ``pclk`` trees, both modes
     - 3.0 ns and 0.5 ns
     - 2.312 ns and 2.353 ns, skew 0.042 ns and 0.078 ns (2.735 ns and 2.695 ns in ``shift``)
   * - Outline
     - 2:1 rectangle
     - die 1,585.62 um by 3,160.64 um, core aspect 2.0004
   * - Starting utilization
     - 45%
     - 45.56%
   * - Static IR drop per rail (estimate)
     - 3%
     - 0.045% (0.81 mV), the grid fed over the block's supply pins
   * - Power at tt on the workload run (estimate)
     - release goal: 139.0 mW at most
     - 134.92 mW (v1.0: 154.42 mW)
   * - DRC, LVS and antennas
     - clean
     - clean
   * - Block interval (bench)
     - 512 cycles at most
     - 512
   * - Last sample to first soft decision (bench)
     - 1,100 cycles at most
     - 1,089 at the soft output port
   * - Update lead (bench)
     - 1 cycle at least
     - 506
   * - Scan shift through all 16 chains
     - every bit out as shifted in
     - passes on the routed netlist (9,050 flops)

Limitations for the hand-off:

* The SRAMs have a typical view only. Their timing, the SRAM hold margin, IR drop and power are
  estimates.
* The SDC takes its port budgets through the sign-off command's helper. The hand-off views carry
  a resolved SDC per mode and corner, written by ``make views``.
* The timing models' clock-to-output arcs carry no derate. The chip applies its own 5% to them as
  to any cell.

Open items
~~~~~~~~~~

The base configuration's mutant check is on the pending list (``signoff/pending``) with a
``tool:`` row. On v1.2's RTL the sign-off's check catches 25 of 30 mutants over all modules
(83.3%, against a bar of 85%) and 18 of 20 in control logic. The project's own runs of the
survivors bring this to 28 of 30 and 19 of 20. On the ECO's patched RTL, which releases 1.3 to
1.5 carry, the check catches 26 of 30 (86.7%) and 19 of 20 (95%) and passes, because mutant 8 is
now caught and mutants 25 and 99 are set aside by the check's own analysis. All five survivors
on v1.2 change no port by the test plan's analysis. The check replaces such a mutant by an
equivalence proof, and on this design each proof stops undecided at its CPU limit of 17 to
20 s, which ``patience = 10`` did not raise. Two new runs on 2026-12-24, the second after the
release run of v1.4, two on 2026-12-25, one on 2026-12-26 (533 s) and three on 2026-12-27
(984 s beside a release run and CI, 952 s and 845 s each beside a release run) gave the same
verdicts. The evidence for each survivor is as follows.

* Mutant 3 is proved equal by the project's own proof (``tb/mutant_proofs``).
* Mutants 1, 24, 25 and 26 change no port by analysis, and the project's equivalence checker is
  undecided on them at 600 s.
* Mutants 1, 24 and 25 are reported by the RTL's assertions in the project's own runs
  (``make mutant-bench`` and, on the patched copy, ``make eco1-mutant-bench``, both in
  ``make test``). The sign-off's mutant runs leave assertions out by the check's own rule.

Five attempts at the bar are described in the test plan (Verification, Mutants).

Notes on the other checks:

* The sign-off's rtl check (RTL against the synthesised netlist) passes with a note. 1,078 of
  its 27,699 compare points, in ``u_carrier``'s accumulators among others, rest on 20,000 random
  cycles rather than a proof.
* On releases 1.5, 1.6 and 1.7 the sign-off's rtl check fails on some runs of an unchanged
  netlist and layout. It leaves three to six of the copies that the tree step made of the lane's
  clock gates without a partner, and then finds two or three SRAM port gate cells and four to
  eight macro clock pins behind them different from the RTL. It failed on release 1.7 in the
  release run of ``runs/release-14.rst``, on all three in that of ``runs/release-15.rst`` and
  on release 1.6 in that of ``runs/release-16.rst``, and each passed when run again in the same
  checkout. The cause was not found.
* The project's equivalence to v1.0 takes as golden v1.0's RTL with v1.1's soft FIFO, whose own
  proofs against v1.0's FIFO and its RTL carry that step (test plan, Equivalence to release
  1.0). Glitches on clocks and resets are not looked for, and the gates' timing is the
  sign-off's.
* The reset rule of the port gates (``a_idle_in_reset``) is seen to fail on its mutant in the
  top-level run ``reset_lane``, which drops ``rst_n`` while the intake reads its buffer (3 ns
  after edge D_5 + 2), and in the intake unit bench.
* FR-8 is closed in v1.3. The capture test detects all 180 gate-enable faults on the ECO's
  netlist and none on v1.2's. The chip's capture patterns must model the gates' latches, since
  the gates act in capture (see Clocks).

Releases
--------

The RTL was frozen at commit 9e23db1 for v1.0, after the first full sign-off and the release
run had been run on it. The power recovery of v1.1 changed its logic for the clock gates alone, each
commit naming the power report lines that called for it, and nothing changed at the ports. The
proof against 9e23db1 is ``make -f tb/equiv_v10/Makefile``. From v1.1 an RTL change again needs
a reason from a sign-off report, a review finding or a failing test, and CI also runs the
coverage check. v1.2 added assertions only, for the mutant check's survivors, and its netlist is
the same file as v1.1's. v1.3 leaves ``rtl/`` as v1.2's (CI's lock check fails on any edit) and
brings its RTL change as ``eco/rtl.patch``, applied to a copy, for review finding FR-8. v1.4
changes no logic. ECO 2 is a layout script on v1.3's routed database, and its netlist is ECO 1's
but for four inverter sizes. v1.5 changes no logic either. The compact derivative is laid out
from ECO 1's netlist, and its placed netlist is proved equal to ECO 1's RTL in CI. v1.6
synthesises ECO 1's RTL again against its own SDC, which gives the same netlist. v1.7 brings its
RTL change, the soft beat's field order at the port, as ``eco3/rtl.patch`` on the grade's copy,
and its layout as a change of the metal layers alone on v1.6's routed database. v1.8 adds
``respin/rtl.patch`` after it, which sets the ID register's minor version to 1 and asserts the
lane reset at a ``clk_lane`` edge, and is synthesised and laid out afresh.

Release 1.3
~~~~~~~~~~~

Release 1.3 closes review finding FR-8, that no scan test can see a clock gate's enable, as an
ECO on release 1.2's routed database (review table, FR-8 and ER-1 to ER-4). Every gate's test
enable becomes ``scan_en``, the soft FIFO words lose their own write enable, and each SRAM port
gate gets an observation flop. The RTL change is ``eco/rtl.patch`` and the test change
``eco/tests.patch``, both applied to a copy by ``make eco1-final``. The layout change is
``eco/layout.tcl`` on release 1.2's routed database. The sign-off configuration is
``signoff/demod_lane_eco1.toml``, with a frozen table against release 1.2 and the ECO's own
goals. The hand-off views of release 1.3 were the ECO's (renewed at b5ec99a). The arrangement
of the observation flops' clocks is in ``runs/eco1-02.rst``, and the release record is
``runs/release-06.rst``.

Releases 1.2 and 1.3 are not signed off. At each corner's own extraction the lane tree's
insertion in ``shift`` at ss is 3.507 ns on release 1.2 and 3.535 ns on release 1.3, against
3.5 ns. The figures of the release run of v1.3 read the flow's typical SPEF. In the release
runs of v1.4 and v1.5 the project's clock report fails on both layouts on that figure alone, as
``make measure-before`` requires.

Release 1.4
~~~~~~~~~~~

Release 1.4 puts every timing figure of the project's scripts, and every hand-off timing model,
on its corner's own extraction (see Hand-off). ECO 2 then closes the lane tree's ``shift``
insertion at ss on v1.3's routed database. The two inverters beside the ``scan_clk`` pin that
start the ``clk_fec`` and ``pclk`` scan trunks loaded the pin with 77 fF of its 114 fF. With the
four trunk inverters resized in place (``clkinv_16`` to ``clkinv_8`` and ``clkinv_4``), all three
trees arrive earlier in ``shift`` (the lane tree by 0.129 ns, ``pclk`` by 0.128 ns and
``clk_fec`` by 0.082 ns), with no cell added or moved and every slack as in v1.3. The layout
script is ``eco2/layout.tcl`` and the sign-off configuration ``signoff/demod_lane_eco2.toml``.
The plan, its review (ER-5 to ER-10) and the layout's figures are in ``runs/eco2-01.rst``, and
the release record is ``runs/release-07.rst``. The hand-off views in ``views/`` are ECO 2's.

From v1.4 ``make signoff`` runs ECO 2's sign-off configuration, and from v1.5 the compact
derivative's as well. The base's and ECO 1's configurations were last run in the release run
of v1.3.

Compact derivative
------------------

The compact derivative (release 1.5) is release 1.4's lane on a shorter die. It holds the same
netlist (ECO 1's synthesis), laid out again by the whole flow, and keeps the ports, pin file,
clocks, modes and port budgets of release 1.4. The chip integrates it as release 1.4 except for
the outline, the lane pitch and the timing models.

The derivative is laid out by the whole flow in flow variant ``compact`` (``make compact-final``,
``flow/compact/``), with its own sign-off configuration (``signoff/demod_lane_compact.toml``, on
the locked limits ``signoff/demod_lane_compact.limits.toml``) and its own views
(``views/compact/``). The macro rows, channels and west strip are release 1.4's, and the empty
band north of the logic is cut away. What the ECOs of releases 1.3 and 1.4 learned is built in.
The port gates' observation flops have their clock buffers, and the scan trunk inverters have
the sizes that ECO 2 gave them. The sample and soft output registers stand beside their pins,
which closes review finding FR-5 for the derivative. The plan is in the specification
(Floorplan, Compact derivative), its review in ``doc/design_review.rst`` (CR-1 to CR-10), the
eight layouts that led to it in ``runs/compact-01.rst`` and the release record in
``runs/release-08.rst``. Release 1.4 stays the 2:1 hand-off and stays buildable.

The derivative keeps a band of 116 um between the logic's cap and the core's top, 5.2% of its
core (review finding CR-5). A die cut right above the cap, about 2,160 um tall, was not tried.
Each soft FIFO word's flops spread over up to 470 um on its placement, and their clock leaves
are split by place (CR-3). Keeping each word's flops together was not tried.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Compact derivative
   * - Die, um
     - 1,585.62 x 3,160.64
     - 1,585.62 x 2,268.48
   * - Core, um
     - 1,574.58 x 3,149.76
     - 1,574.58 x 2,257.60
   * - Lane pitch along the spine with lanes abutted, um
     - 3,160.64
     - 2,268.48
   * - Spine length of 24 abutted lanes, um
     - 75,855.36
     - 54,443.52

The west edge is still the long edge and lies against the spine, and the die keeps its width,
so a lane reaches as far from the spine as in release 1.4. The core lies inside the die by the
same margins. The GDS extends exactly over the die, and the met5 supply straps nearest the
edges lie 18.24 um inside the south edge and 4.64 um inside the north edge. A chip-level DRC of
abutted lanes has not been run.

The pin file is release 1.4's, unchanged in every byte, so every pin keeps its edge, order,
layer and position. The pins stand between 759.90 um and 1,343.34 um from the south edge, well
inside the shorter west edge. The spine's taps for one lane therefore keep their offsets from
the lane's south edge, and only the step from one lane to the next changes.

Views
~~~~~

The views are written by the same rules as release 1.4's, from the compact layout
(``build/demod_lane_compact``) and its own extraction at each corner
(``build/parasitics/compact``). ``make views-compact`` writes them into ``build/views_compact``,
``make views-compact-commit`` renews the copies in ``views/compact`` and
``make check-views-compact`` holds them against the compact layout's DEF as ``make check-views``
does for release 1.4. The file names are release 1.4's.

.. list-table:: Views of the compact derivative
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Files
     - Kept in ``views/compact``
   * - GDS
     - ``demod_lane.gds``
     - no
   * - LEF
     - ``demod_lane.lef``
     - yes
   * - Liberty
     - ``demod_lane.func.ss.lib`` and the other five of each mode and corner
     - yes
   * - Netlist
     - ``demod_lane.v``
     - no
   * - SPEF
     - ``demod_lane.max.spef``, ``demod_lane.nom.spef``, ``demod_lane.min.spef``
     - no
   * - SDC
     - ``demod_lane.func.ss.sdc`` and the other five of each mode and corner
     - no
   * - Pin file
     - ``demod_lane.pins.csv``
     - yes

Each SPEF goes with its corner's timing models as in release 1.4: ``demod_lane.max.spef`` at ss,
``demod_lane.nom.spef`` at tt and ``demod_lane.min.spef`` at ff.

The figures below come from the release run of release 1.5 (``make signoff`` on a clean
checkout of 46dd7d1). The views that it wrote equal those kept in ``views/compact`` byte for
byte. At the tables' first point (no clock slew, the smallest data slew or load) the timing
models differ from release 1.4's as follows at ss.

.. list-table:: Timing models at ss, compact derivative against release 1.4, ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.4
     - Compact
     - Change
   * - ``clk_lane`` insertion, longest and shortest (``func``)
     - 2.999, 2.470
     - 3.045, 2.530
     - +0.046, +0.059
   * - ``scan_clk`` insertion, longest (``shift``)
     - 2.996
     - 3.044
     - +0.048
   * - ``clk_fec`` insertion, longest
     - 2.095
     - 2.048
     - -0.047
   * - ``pclk`` insertion, longest
     - 2.192
     - 2.210
     - +0.018
   * - Sample input setup, ``s_data[2]``
     - -1.276
     - -0.814
     - +0.463
   * - Sample input hold, ``s_data[14]``
     - 1.370
     - 1.730
     - +0.360
   * - ``s_ready`` clock-to-output
     - 7.097
     - 7.254
     - +0.157
   * - Soft output clock-to-output, ``m_data[22]``
     - 6.001
     - 5.440
     - -0.561
   * - ``m_ready`` setup
     - 1.100
     - 1.550
     - +0.450
   * - APB input setup and hold, ``pwdata[28]``
     - 0.065, 0.339
     - -1.325, 1.616
     - -1.390, +1.277
   * - APB clock-to-output, ``prdata[13]``
     - 13.344
     - 10.471
     - -2.873
   * - ``scan_in[15]`` setup and hold (``shift``)
     - 2.806, -1.947
     - 0.160, 0.449
     - -2.646, +2.396
   * - ``scan_out[11]`` clock-to-output (``shift``)
     - 7.586
     - 9.221
     - +1.635

Each row gives the port whose figure changed the most in its group, for the rising clock edge
and rising data. The sample input's constraints move by less than 0.5 ns either way (setup by
-0.46 to +0.46 ns, hold by -0.32 to +0.36 ns). The soft outputs are 0.06 to 0.56 ns earlier,
and the APB read data (``prdata``) range from 2.87 ns earlier to 0.89 ns later. In ``shift`` the
scan inputs' constraints change by up to 2.6 ns and the scan outputs by up to 1.6 ns. The spine
must balance ``clk_lane`` against the compact models' insertion, which is about 0.05 ns longer
than release 1.4's at ss.

``make check-views-compact`` passes in the release run. Every resolved SDC equals the sign-off
constraints in its mode (958 constraints in ``func``, 976 in ``shift``), the LEF matches the die
and the pin file, and every sampled arc of the models agrees with flat timing within 20 ps. The
largest difference is 19.9 ps, in the clock-to-output delay of ``prdata[0]`` in ``shift`` at ss.

.. list-table:: Largest difference between the timing model and flat timing, compact derivative, ps
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Mode, corner
     - Sample
     - Soft
     - APB
     - Test
     - Resets
     - Arcs
     - SDC
   * - ``func`` ss
     - 8.9
     - 5.4
     - 11.3
     - untimed
     - untimed
     - 44
     - equal
   * - ``func`` tt
     - 5.3
     - 3.4
     - 6.4
     - untimed
     - untimed
     - 44
     - equal
   * - ``func`` ff
     - 1.0
     - 1.6
     - 5.9
     - untimed
     - untimed
     - 44
     - equal
   * - ``shift`` ss
     - 8.2
     - 7.0
     - 19.9
     - 9.2
     - 2.9
     - 64
     - equal
   * - ``shift`` tt
     - 5.4
     - 4.0
     - 9.4
     - 5.8
     - 3.8
     - 64
     - equal
   * - ``shift`` ff
     - 1.1
     - 1.9
     - 7.5
     - 7.9
     - 4.4
     - 64
     - equal

Outside the check's sample, the models are as exact at every port of the sample input and soft
output. All 68 of these ports were timed flat in ``func`` at ss on the released layout and
compared with the models in the same way. Every arc agrees within 8.9 ps (the clock-to-output
delay of ``s_ready``), where release 1.4's models differ by up to 18.1 ps (the setup constraint
of ``s_data[20]``). In the compact layout every sample input drives exactly one input buffer, so
the header bits (``s_data[21]`` to ``s_data[26]`` and ``s_data[28]`` to ``s_data[30]``) no
longer drive the header logic directly. Their models agree with flat timing within 5.5 ps in
setup and 1.4 ps in hold (release 1.4: 8.7 ps and 5.8 ps). At ``s_data[21]``, whose slew at the
port is 0.043 ns, both give a setup constraint of 1.223 ns.

85 MHz speed grade
------------------

The 85 MHz grade (release 1.6) is the compact derivative for a spine whose ADC runs at 680 MS/s,
so ``clk_lane`` runs at 85 MHz (11.764 ns). It has the compact derivative's outline, pin file,
grid, ports, modes and port budgets, and the same RTL (ECO 1's), synthesised again against its
own SDC and laid out afresh (``make 85mhz-final``, flow variant ``85mhz``, ``flow/85mhz/``). Its
sign-off configuration is ``signoff/demod_lane_85mhz.toml`` on the locked limits
``signoff/demod_lane_85mhz.limits.toml``, and its views are in ``views/85mhz/``. The plan is in
the specification (Floorplan, 85 MHz speed grade), the layouts that led to it in
``runs/85mhz-02.rst``, the bench's change for the faster clock in ``runs/85mhz-01.rst`` and the
release record in ``runs/release-09.rst``.

The chip changes the following for the grade against the compact derivative:

.. list-table:: What the chip changes for the 85 MHz grade
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Clock
     - ``clk_lane`` at 11.764 ns (the ADC clock divided by eight), with 0.353 ns of setup
       uncertainty; ``clk_fec``, ``pclk`` and ``scan_clk`` unchanged
   * - Constraints
     - ``constraints/demod_lane_85mhz.sdc``, which differs from the lane's SDC in those two
       figures only; the port budgets stay absolute, so the lane keeps 0.736 ns less for each
       ``clk_lane`` port path
   * - Timing models
     - ``views/85mhz/demod_lane.MODE.CORNER.lib``, with the grade's SPEF for each corner
   * - Abstract and pins
     - ``views/85mhz/demod_lane.lef``; the pin file equals release 1.4's and the compact
       derivative's byte for byte
   * - Power
     - the workload at tt draws more at the faster clock (release record); each SRAM is
       budgeted 6.375 mW in the IR-drop analysis, 6 mW at 80 MHz scaled by the clock
   * - Block rate
     - a block every 512 ``clk_lane`` cycles, so 85/80 of the compact derivative's rate; the
       latency of 1,100 cycles is 12.94 us

Every cell on a sample-input or soft-output port path stands within 150 um of its pin, besides
the port registers (review finding CR-6), so those ports' timing depends less on the lane's
placement than in release 1.5.

The testbench runs at the grade's period with one change to its stimulus, in
``85mhz/tests.patch``. At 11.764 ns no phase of a free-running 40 ns ``pclk`` lets the
coefficient collision test reach two exact collisions in one block, whose distance the schedule
fixes, so the grade's copy of the collision planner (``tb/collision_phases.svh``) aims each on
its own and its clock generator (``tb/demod_lane_tb.sv``) lengthens one ``pclk`` low phase between
them. No ``pclk`` period is shorter than 40 ns, and no check or expected value changes.

ECO 3: soft beat order
----------------------

Release 1.7 is the 85 MHz grade with the two symbol fields of every soft beat swapped at the
``m_data`` pins, for decoders that read the earlier symbol from the upper half: bits [14:0] carry
symbol 2k+1 and bits [29:15] symbol 2k, and bits 30 and 31 keep their places (interface
specification, Soft output). It is a change in the metal layers alone on release 1.6's routed
database (``make eco3-final``, ``eco3/``): the last cells of the 30 port paths trade port nets in
pairs, only those 30 nets are routed again, on met1 to met3, and no cell is added, removed,
resized or moved. Via3, met4, via4 and met5 are release 1.6's. Its sign-off configuration is
``signoff/demod_lane_eco3.toml`` on the grade's locked limits, with a frozen table on release
1.6's final layout, and its views are in ``views/eco3/``. The plan is in the specification
(Floorplan, ECO 3: soft beat order), the bench's change in ``runs/eco3-01.rst``, the layout in
``runs/eco3-02.rst`` and the release record in ``runs/release-10.rst``.

.. list-table:: What the chip changes for release 1.7 against the 85 MHz grade
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Decoders
     - read symbol 2k from bits [29:15] and symbol 2k+1 from bits [14:0] of each soft beat
   * - Timing models
     - ``views/eco3/demod_lane.MODE.CORNER.lib``: the arcs of ``m_data[29:0]`` change, each pin
       now carrying another register's path and a longer net, so that the latest pin at ss,
       ``m_data[19]``, leaves 0.175 ns later than release 1.6's latest; every other pin moves
       by at most 15.6 ps
   * - Abstract
     - ``views/eco3/demod_lane.lef``: the antenna figures of 28 ``m_data`` pins change; shapes,
       layers and places do not
   * - Unchanged
     - the pin file (release 1.4's, byte for byte), outline, grid, clocks, SDC, port budgets,
       modes, power and the register map
   * - Identification
     - the ID register reads as on release 1.6, because the release changes nothing else at
       the ports; the chip knows the beat order from the netlist and GDS it takes

Respin at 85 MHz
----------------

Release 1.8 is the next tape-out of the 85 MHz lane, with release 1.7's function from the base
layers up: the grade's RTL with ECO 3's beat order and the ID register's minor version 1
(0x534E_0101), synthesised afresh against the grade's SDC and laid out by the whole flow on a
die of 1,585.62 x 1,890.40 um (``make respin-final``, flow variant ``respin``, ``flow/respin/``,
``respin/``). Its sign-off configuration is ``signoff/demod_lane_respin.toml`` on the locked
limits ``signoff/demod_lane_respin.limits.toml`` (the grade's, with the die at most
3,000,000 um2 and 1,585.62 um wide), and its views are in ``views/respin/``. The plan is in the
specification (Floorplan, Respin at 85 MHz), the layouts that led to it in
``runs/respin-01.rst`` and, for the lane reset asserted at a clock edge, ``runs/respin-02.rst``,
and the release record in ``runs/release-12.rst`` (the first layout's in
``runs/release-11.rst``).

.. list-table:: What the chip changes for release 1.8 against release 1.7
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Outline and lane pitch
     - the die is 1,890.40 um along the spine instead of 2,268.48 um, so 24 lanes take
       45.37 mm of the spine instead of 54.44 mm; the width, 1,585.62 um, is unchanged
   * - Pins and grid
     - the pin file equals release 1.4's byte for byte, so every pin stands at the same
       distance from the die's south edge; the met5 straps, the block's supply pins, keep
       their pitch and end at the shorter die's edges
   * - Identification
     - the ID register reads 0x534E_0101, which tells release 1.8 and its beat order
       (specification, Register map); release 1.7 reads 0x534E_0100 like release 1.6
   * - Soft beat
     - release 1.7's order: symbol 2k+1 in bits [14:0], symbol 2k in bits [29:15]
   * - Lane reset
     - ``rst_lane_n`` is asserted at the first ``clk_lane`` edge that samples ``rst_n`` low,
       so ``s_ready`` falls there, and a write presented to the coefficient memory in the
       cycle in which ``rst_n`` falls lands whole; the minimum length of ``rst_n`` stays
       200 ns (interface specification, Resets of the lane)
   * - Timing models
     - ``views/respin/demod_lane.MODE.CORNER.lib``, from a new layout, so every arc moves.
       At ss in ``func`` the latest ``m_data`` output leaves 6.136 ns after ``clk_fec``
       (release 1.7: 6.260 ns), the ``s_data`` setup rises from 1.912 to 2.233 ns and
       ``s_valid``'s from 2.164 to 2.684 ns, ``pready`` and ``pslverr`` leave 1.4 ns earlier,
       and the lane tree's insertion in the models falls from 3.384 to 3.332 ns
       (``make respin-views-compare`` lists every port group at every mode and corner)
   * - Abstract
     - ``views/respin/demod_lane.lef``: the outline and obstructions of the new die, the same
       pins
   * - Unchanged
     - clocks, SDC, port budgets, modes, crossings, the register map but the ID, power goal

The respin's port registers and every cell on a sample-input or soft-output port path stand
within 150 um of their pins, as on the grade. The soft FIFO's registers lie beside
``u_intake_buf``, south of the pins, so ``m_ready`` reaches the FIFO's read multiplexer over a
long wire from repeaters held at the pin (specification, Respin at 85 MHz).

Builds and checks
-----------------

``make test`` is the test command that CI runs on every landing. It runs in eight lanes side by
side, each part with its log, exit status and time in ``build/ci``, and fails if any part fails
(about 15 minutes on a clean clone). Its parts are these:

* the model's tests (pytest), the unit benches and the project's runs of the surviving mutants
  (``make mutant-bench``)
* the sign-off command's lock, design, bench and coverage checks (``function-bench``) and its
  mutant check (``function-mutants``)
* the patched RTL's lock, design and bench checks with its unit benches and mutant runs
  (``eco1-function``, ``eco1-unit``, ``eco1-mutant-bench``), run once for ECO 1, ECO 2 and the
  compact derivative, whose own configurations get the lock and design checks
  (``eco2-function``, ``compact-function``)
* for both the base and the compact derivative, the flow through global placement with its
  floorplan check and early sign-off and the equivalence of the placed netlist to its RTL
  (``place``, ``check-floorplan``, ``early``, ``eqcheck``, and ``compact-place``,
  ``compact-check-floorplan``, ``compact-pins``, ``compact-early``, ``compact-eqcheck``)
* for the 85 MHz grade, the same through global placement (``85mhz-place``,
  ``85mhz-check-floorplan``, ``85mhz-pins``, ``85mhz-early``, ``85mhz-eqcheck``), and its own
  lock, design and bench checks at its period (``85mhz-function``)
* for ECO 3, the equivalence of its patched RTL's synthesis to that RTL (``eco3-eqcheck``) and
  its lock, design and bench checks on its patched copy at the grade's period
  (``eco3-function``)
* for the respin, the flow through global placement (``respin-place``,
  ``respin-check-floorplan``, ``respin-pins``, ``respin-early``), the equivalence of its
  synthesis and of its placed netlist to its patched RTL (``respin-synth-eqcheck``,
  ``respin-eqcheck``), the unit benches on its patched copy (``respin-unit``, whose APB bench
  reads the ID and whose reset bench drops ``rst_n`` in cycles that present writes to
  ``u_coef``), the reset bench on release 1.7's lane reset, which must fail
  (``respin-reset-before``), and its lock, design and bench checks at the grade's period
  (``respin-function``)

``make signoff`` rebuilds everything from a clean checkout to GDS and makes the first two ECOs,
the compact derivative, the 85 MHz grade, ECO 3 on the grade and the respin. It extracts each
final layout at ss, tt and ff (``build/parasitics``), writes the views and pictures from ECO 2,
the compact derivative, the grade, ECO 3 and the respin, and runs their five sign-off
configurations with ``--record`` in three lanes, the respin's alone in one, each step's log and
exit status in ``build/release``. Beside them it runs the respin's measurements
(``make measure-respin``, ``check-views-respin``, ``respin-pins``) and the project's
measurement scripts on
ECO 2 (``make measure-eco2``) and on v1.2 and v1.3, which must fail on the lane tree's ``shift``
insertion at ss alone (``make measure-before``), the capture test on v1.2's netlist
(``make capture-before``), the measurements on the compact derivative
(``make measure-compact``), its views check and its pin file comparison, and the same for the
grade (``make measure-85mhz``, ``check-views-85mhz``, ``85mhz-pins``) and ECO 3
(``make measure-eco3``, ``check-views-eco3``, ``eco3-pins``). ``make -j 4 eco3-compare`` sets
ECO 3's slack by path class and by soft output bit beside release 1.6's, and
``make -j 4 respin-classes`` and ``make respin-views-compare`` set the respin's slack by path
class and its timing models beside release 1.7's, as reports, and ``make respin-reset-report``
reports its lane reset's tree and reset branch. ``make -j 4 macro-setup-report`` reports the worst
setup into a macro input at ss on the five signed-off layouts, in both modes on the design's SDC
followed by ``constraints/macro_clock_pins.sdc``, as every sign-off reads them, and in ``func``
on the design's SDC alone, as synthesis and the flow read it (SRAM models). Each views check
compares the written SDC views with the files that the release's sign-off configuration lists
for the mode. ``make measure-bad``,
``make measure-eco1-bad``, ``make measure-compact-bad``, ``make measure-85mhz-bad`` and
``make measure-respin-bad`` run each
measurement on its planted bad input.

The base's mutant check is on the pending list (``signoff/pending``), so the mutant part of
``make test`` ends SIGNOFF PARTIAL with the mutants open, and ``make signoff`` ends SIGNOFF PASS
for ECO 2, the compact derivative, the 85 MHz grade, ECO 3 and the respin. Each fails on any
other failed check.

The sign-off lanes of ``make signoff`` run three sign-offs at once, each on four threads
(``RELEASE_JOBS``), beside the measurements on three.

Three proofs run on their own, outside ``make test``:

* ``make -f tb/equiv_v10/Makefile``, the netlist against v1.0's RTL, in a few minutes
* ``make -f tb/equiv_eco1/Makefile``, the ECO's netlist against v1.2's RTL, in two minutes with
  its control, once the ECO is synthesised
* ``make -f tb/mutant_proofs/Makefile``, the surviving mutants, where ``open`` tries the
  unsettled ones again for up to 20 minutes each

``build/`` is where every result goes. It may be a link to a folder elsewhere, and stages are
redone when the content of their inputs changes.
