eco3-02: the metal-only layout of ECO 3
=======================================

ECO 3 swaps the two symbol fields of the soft beat between the FIFO's output register and the
``m_data`` pins (``runs/eco3-01.rst``) on release 1.6's routed database, in the metal layers
alone. ``make eco3-final`` runs ``eco3/layout.tcl`` (reconnection), ``eco3/route.tcl`` (routing
in a scratch session) and ``eco3/splice.tcl`` (the routed wires into the database) on the grade's
``5_2_route.odb``, then the flow's filler, metal fill, final report and GDS steps in flow
variant ``eco3``. Every figure below is from the working build of commit 6110d5a, whose final
DEF (sha256 41c8f6f5...) was rebuilt byte for byte after the splice's length bound was added.

Where the pins are reconnected
------------------------------

Each of ``m_data[29:0]`` is driven from its register through three to six cells (repair
buffers, the output buffer and hold delay cells), and the last of them drives the port net
alone. In 26 of the 30 paths that cell is a hold delay cell. The script finds each port net by
the port's name, checks that one cell output drives it and nothing else loads it, and for each
pair of bits b and b + 15 moves the two output pins to each other's port net. The registers'
Q nets, which also carry the scan links and the register's hold logic, keep their wires.

``m_data[4]``'s wire in release 1.6 climbs to met4 for 14 um (two via3 cuts at 17.71 um), so
removing it would change via3 and met4. The script checks each pair's two port nets for a shape
on via3, met4, via4 or met5, and for such a pair trades the nets into the last cells' inputs
instead: ``output517/A`` moves from ``net7749`` to ``net7807`` and ``hold8337/A`` the other way, so
both port nets keep their wires and the pair's paths trade their last cells. The report of the
run (``build/demod_lane_eco3/final/eco3.txt``) lists every pin:

.. code-block:: text

   reconnected hold8331/X (sky130_fd_sc_hd__dlygate4sd2_1 at 5.52 889.44) from m_data[0] to m_data[15]
   reconnected hold8333/X (sky130_fd_sc_hd__dlygate4sd1_1 at 18.40 922.08) from m_data[15] to m_data[0]
   ...
   m_data[4] or m_data[19] uses via3 or met4, so the pair trades the last cells' inputs
   reconnected output517/A (sky130_fd_sc_hd__buf_1 at 35.88 881.28) from net7749 to net7807
   reconnected hold8337/A (sky130_fd_sc_hd__dlygate4sd1_1 at 5.52 943.84) from net7807 to net7749
   ...
   reconnected hold8325/X (sky130_fd_sc_hd__clkdlybuf4s50_1 at 19.32 976.48) from m_data[29] to m_data[14]
   nets_reconnected 30
   nets_rerouted 30

Routing with every other net held
---------------------------------

The router rips up and moves neighbouring wires however they are marked, so the routing runs
in a scratch session read from the reconnected database's DEF. There every other net's wiring
is copied into special wiring, which the router keeps as fixed metal, and its regular wire is
removed; unrouted nets turn special too. The 30 nets are then routed globally and in detail on
met1 to met3. Their wires are copied op by op into the reconnected database, read back and
compared with the router's, and measured: a net over 200 um stops the layout (a 300 um branch
planted in the router's output for ``m_data[8]`` stopped it with ``m_data[8] has 372.49 um of
wire, more than 200 um``). The detailed routing ended with no violation in 5 s.

Three layouts were made:

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - Layout
     - Reconnection and routing
     - Wire of the 30 nets
     - Result
   * - 1
     - every pair at the last cells' outputs; global routing with the flow's layer adjustments
       (met1 0.45, met2 0.35, met3 0.15)
     - 2,968 um
     - three detours of 314, 367 and 393 um (``m_data[16]``, ``[18]``, ``[24]``): the
       adjustments, meant to leave the detailed router room, shut the few free tracks by the pins
   * - 2
     - as 1, without the adjustments
     - 2,086 um, at most 126 um a net
     - frozen check: ``layer/via3`` and ``layer/met4`` fail, ``m_data[4] (M3M4_PR gone from
       17.71 883.66)``
   * - 3
     - the pair rule for ``m_data[4]`` and ``m_data[19]``, released
     - 2,221 um, 40 to 145 um a net
     - frozen check 10 of 10

Wire of each changed net, in um, by the splice's measure (each segment's length with its end
extensions), release 1.6 against layout 3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Release 1.6
     - ECO 3
     - Change
   * - ``m_data[0]``
     - 11.5
     - 59.3
     - +47.8
   * - ``m_data[1]``
     - 15.4
     - 56.0
     - +40.6
   * - ``m_data[2]``
     - 13.1
     - 70.3
     - +57.2
   * - ``m_data[3]``
     - 27.4
     - 74.5
     - +47.1
   * - ``m_data[5]``
     - 15.4
     - 57.0
     - +41.6
   * - ``m_data[6]``
     - 9.9
     - 90.5
     - +80.5
   * - ``m_data[7]``
     - 9.9
     - 135.8
     - +125.8
   * - ``m_data[8]``
     - 11.6
     - 145.4
     - +133.8
   * - ``m_data[9]``
     - 37.9
     - 79.6
     - +41.7
   * - ``m_data[10]``
     - 9.3
     - 72.4
     - +63.2
   * - ``m_data[11]``
     - 20.1
     - 63.7
     - +43.6
   * - ``m_data[12]``
     - 7.1
     - 71.5
     - +64.4
   * - ``m_data[13]``
     - 24.0
     - 79.7
     - +55.7
   * - ``m_data[14]``
     - 9.0
     - 76.4
     - +67.4
   * - ``m_data[15]``
     - 26.6
     - 85.0
     - +58.4
   * - ``m_data[16]``
     - 9.3
     - 58.4
     - +49.1
   * - ``m_data[17]``
     - 8.3
     - 59.1
     - +50.8
   * - ``m_data[18]``
     - 24.9
     - 69.2
     - +44.3
   * - ``m_data[20]``
     - 11.8
     - 57.9
     - +46.1
   * - ``m_data[21]``
     - 47.8
     - 59.9
     - +12.1
   * - ``m_data[22]``
     - 17.4
     - 51.7
     - +34.3
   * - ``m_data[23]``
     - 31.0
     - 61.3
     - +30.3
   * - ``m_data[24]``
     - 35.0
     - 84.8
     - +49.9
   * - ``m_data[25]``
     - 27.1
     - 64.5
     - +37.4
   * - ``m_data[26]``
     - 12.7
     - 40.2
     - +27.6
   * - ``m_data[27]``
     - 29.0
     - 71.8
     - +42.9
   * - ``m_data[28]``
     - 35.7
     - 65.9
     - +30.2
   * - ``m_data[29]``
     - 33.9
     - 55.7
     - +21.7
   * - ``net7749``
     - 42.6
     - 103.1
     - +60.6
   * - ``net7807``
     - 17.9
     - 100.0
     - +82.1
   * - all 30
     - 632.6
     - 2220.7
     - +1588.0

The swap needs about 41 um a net (15 pin pitches of 2.72 um); the mean is 52.9 um, and the
longest, ``m_data[7]`` and ``m_data[8]``, run round the other port nets' wires by the pins.

``net7749`` and ``net7807`` are the only changed nets that end on gates (``hold8337/A`` and
``output517/A``), and no diode may be added. ``check_antennas -net`` on the final database finds
no violation; the largest ratios are on ``net7749``, a side-area ratio of 50.4 of 400 on met2 and
610 of 2,772 on met3, and on ``net7807`` 275 of 2,772 on met3. The 28 port nets end on no gate
inside the block.

Masks
-----

The frozen check holds the base layers, pins, pin order, outline, ports and clock tree against
release 1.6's final DEF, and via3, met4, via4 and met5 wire by wire, with their fill. A probe
with every routing layer held (``--only frozen``) shows which layers changed and why none more
can be held: li1 and mcon, where each new route reaches a cell's li1 pin through a contact (28
changes); met1, on which every contact lands (30); via, met2, via2 (30 each) and met3 (31,
the 30 nets and one fill shape), which carry the routes.

.. code-block:: text

   fail layer/li1: 28 changes: m_data[0] (L1M1_PR new at 21.015 922.93), m_data[10] (L1M1_PR gone from 8.97 914.43), ...
   fail layer/met3: 31 changes: fill (fill new at 5.52 888.87), m_data[0] (M2M3_PR new at 5.75 910.86), ...

The probe lists li1 through the contacts' li1 enclosures, which the router places on the cells'
li1 pins. An XOR of the two final GDS files, layer by layer over every layer and datatype in
either (KLayout, ``Region`` XOR of the flattened shapes), settles which masks changed:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Polygons in the XOR
     - Area, um2
   * - li1
     - 0
     - 0
   * - mcon
     - 38
     - 1.059
   * - met1
     - 74
     - 52.528
   * - via
     - 108
     - 2.430
   * - met2
     - 148
     - 213.311
   * - via2
     - 194
     - 7.760
   * - met3
     - 96
     - 216.476
   * - via3, met4, via4, met5
     - 0
     - 0
   * - met3 fill (34/28)
     - 12
     - 9.513
   * - the 43 other layers and datatypes of the two files, fill of met1, met2, met4 and met5 and
       every pin datatype among them
     - 0
     - 0

So the masks that change are mcon, met1, via, met2, via2 and met3, and li1 is held with the
four upper layers. The metal fill, redone after routing, differs from release 1.6's in 12 met3
fill shapes beside the pins (9 gone, 3 new) and on no other layer, by the DEFs' fill sections.
The DEFs' net sections differ in the 30 changed nets alone, and the sign-off counts the fill as
one rerouted net more (``nets_rerouted`` 31, against the goal's bound of 31). The sign-off of
layout 3 (``--only frozen``):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 108 s

Timing
------

``make -j 4 eco3-compare`` times release 1.6's final layout and ECO 3's in both modes at each
corner's own extraction: the worst slack of each path class (``scripts/path_classes.tcl``, setup
at ss and hold at ff) side by side by ``scripts/compare_classes.py``, and each soft output bit's
slack (``scripts/port_slacks.tcl``). Every class but the soft output's stays within 0.02 ns:

.. code-block:: text

   func ss.max:
   free clk_fec: to port m_data[*]                       +0.435   +0.260  -0.175
   pass clk_fec: to port m_valid                         +0.636   +0.636  +0.000
   pass clk_lane: register to register                   +0.967   +0.967  +0.000
   pass reset pins (11.1 ns bound)                      +10.323  +10.308  -0.015
   compare_classes: all classes within 0.02 ns but those the change may move
   func ff.min:
   free clk_fec: to port m_data[*]                       +0.426   +0.458  +0.032
   pass clk_lane: register to register                   +0.125   +0.131  +0.006
   compare_classes: all classes within 0.02 ns but those the change may move
   shift ss.max:
   free scan_clk: to port m_data[*]                     +38.422  +38.241  -0.181
   compare_classes: all classes within 0.02 ns but those the change may move
   shift ff.min:
   compare_classes: all classes within 0.02 ns but those the change may move

Without ``--changed`` the same reports fail on the soft output, as a bad input:
``compare_classes: FAIL 1 classes moved by more than 0.02 ns or are missing``.

Each pin now carries another register's path, so its slack moves by the two paths' difference.
Path by path, each register's setup at ss falls by 0.044 to 0.334 ns with the longer net on its
last cell, and bit 4's path by 0.424 ns, since it now ends on ``hold8337``; hold at ff rises on
every path (by 0.011 to 0.104 ns). The soft output keeps +0.260 ns of setup at ss in ``func``
(``m_data[19]``) against +0.435 ns, and +0.458 ns of hold at ff against +0.426 ns; in ``shift``
+38.241 and +0.322 ns against +38.422 and +0.290 ns.

.. list-table:: Soft output slack by bit in ``func``, ns (release 1.6 / ECO 3)
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Bit
     - Pin's driver
     - Setup, ss
     - Setup, tt
     - Hold, ff
   * - 0
     - ``hold8331`` / ``hold8333``
     - +1.227 / +0.521
     - +2.988 / +2.500
     - +0.426 / +0.672
   * - 1
     - ``hold8305`` / ``hold8303``
     - +1.074 / +0.473
     - +2.772 / +2.447
     - +0.530 / +0.725
   * - 2
     - ``hold8317`` / ``hold8339``
     - +1.137 / +0.561
     - +2.809 / +2.503
     - +0.514 / +0.664
   * - 3
     - ``hold8315`` / ``hold8301``
     - +1.113 / +0.454
     - +2.771 / +2.625
     - +0.519 / +0.655
   * - 4
     - ``output517`` / ``output517``
     - +0.684 / +0.476
     - +2.672 / +2.446
     - +0.582 / +0.646
   * - 5
     - ``hold8293`` / ``hold8319``
     - +1.071 / +0.464
     - +2.750 / +2.371
     - +0.533 / +0.662
   * - 6
     - ``hold8283`` / ``hold8309``
     - +1.154 / +0.489
     - +2.806 / +2.473
     - +0.521 / +0.707
   * - 7
     - ``hold8299`` / ``hold8323``
     - +1.134 / +0.277
     - +2.805 / +2.180
     - +0.521 / +0.785
   * - 8
     - ``hold8289`` / ``hold8297``
     - +0.450 / +0.396
     - +2.439 / +2.542
     - +0.701 / +0.667
   * - 9
     - ``output522`` / ``hold8311``
     - +0.767 / +0.501
     - +2.734 / +2.648
     - +0.559 / +0.646
   * - 10
     - ``hold8307`` / ``hold8327``
     - +1.075 / +0.443
     - +2.775 / +2.485
     - +0.507 / +0.653
   * - 11
     - ``hold8291`` / ``hold8295``
     - +0.615 / +0.587
     - +2.698 / +2.692
     - +0.609 / +0.616
   * - 12
     - ``output494`` / ``hold8313``
     - +1.121 / +0.462
     - +2.803 / +2.432
     - +0.509 / +0.721
   * - 13
     - ``output495`` / ``hold8321``
     - +0.892 / +0.490
     - +2.689 / +2.543
     - +0.563 / +0.642
   * - 14
     - ``hold8335`` / ``hold8325``
     - +0.696 / +0.380
     - +2.694 / +2.309
     - +0.589 / +0.724
   * - 15
     - ``hold8333`` / ``hold8331``
     - +0.624 / +1.106
     - +2.571 / +2.883
     - +0.647 / +0.458
   * - 16
     - ``hold8303`` / ``hold8305``
     - +0.578 / +0.989
     - +2.510 / +2.721
     - +0.694 / +0.555
   * - 17
     - ``hold8339`` / ``hold8317``
     - +0.676 / +1.038
     - +2.596 / +2.750
     - +0.635 / +0.543
   * - 18
     - ``hold8301`` / ``hold8315``
     - +0.543 / +1.003
     - +2.663 / +2.708
     - +0.632 / +0.549
   * - 19
     - ``hold8337`` / ``hold8337``
     - +0.673 / +0.260
     - +2.598 / +2.539
     - +0.633 / +0.686
   * - 20
     - ``hold8319`` / ``hold8293``
     - +0.582 / +0.951
     - +2.440 / +2.682
     - +0.630 / +0.565
   * - 21
     - ``hold8309`` / ``hold8283``
     - +0.610 / +1.039
     - +2.543 / +2.738
     - +0.675 / +0.553
   * - 22
     - ``hold8323`` / ``hold8299``
     - +0.611 / +1.038
     - +2.377 / +2.747
     - +0.698 / +0.549
   * - 23
     - ``hold8297`` / ``hold8289``
     - +0.611 / +0.340
     - +2.701 / +2.374
     - +0.613 / +0.732
   * - 24
     - ``hold8311`` / ``output522``
     - +0.588 / +0.677
     - +2.684 / +2.654
     - +0.625 / +0.583
   * - 25
     - ``hold8327`` / ``hold8307``
     - +0.535 / +0.909
     - +2.536 / +2.683
     - +0.637 / +0.548
   * - 26
     - ``hold8295`` / ``hold8291``
     - +0.690 / +0.571
     - +2.736 / +2.680
     - +0.589 / +0.620
   * - 27
     - ``hold8313`` / ``output494``
     - +0.549 / +1.023
     - +2.486 / +2.741
     - +0.696 / +0.536
   * - 28
     - ``hold8321`` / ``output495``
     - +0.583 / +0.781
     - +2.611 / +2.611
     - +0.620 / +0.587
   * - 29
     - ``hold8325`` / ``hold8335``
     - +0.444 / +0.628
     - +2.350 / +2.639
     - +0.705 / +0.606
   * - 30
     - ``hold8329`` / ``hold8329``
     - +0.823 / +0.821
     - +2.765 / +2.765
     - +0.575 / +0.574
   * - 31
     - ``rebuffer739`` / ``rebuffer739``
     - +0.435 / +0.426
     - +2.501 / +2.497
     - +0.626 / +0.628


Checks
------

``make measure-eco3`` passes all 17 checks (``measure: all 17 checks pass``), among them the
port path rule: ``66 port registers within 150.0 um, farthest 96.0 um (m_data[12], ...); 189 path
cells within 150.0 um, farthest 149.8 um (m_data[12], output510 (buf_6))``. The scan chains
flush (16 chains, 9,050 flops) and the capture test finds all 178 gate faults. ``make
eco3-pins`` finds the pin file equal to release 1.4's, and ``make views-eco3-commit`` wrote
``views/eco3``, whose LEF differs from the grade's in the antenna figures of 28 ``m_data`` pins
only.

``make eco3-eqcheck`` proves the synthesis of the patched RTL equal to that RTL (``Verdict:
EQUIVALENT (exit 0)``, 41 s in CI). Given release 1.6's RTL as the reference instead, the same
job ends ``INCONCLUSIVE (exit 2)`` with no relation found between the registers, which fails the
part, though without a counterexample.

The sign-off ran in two parts on this layout, with ``--out`` folders of their own:

.. code-block:: text

   signoff run signoff/demod_lane_eco3.toml --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/eco3_part1 -j 8
   SIGNOFF PARTIAL demod_lane_eco3 (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The whole sign-off of the release run is in ``runs/release-10.rst``.

Not done
--------

The routes were not steered through the free met2 tracks west of the rows, which might shorten
``m_data[7]`` and ``m_data[8]``. The ID register is unchanged (review finding E3R-6).
