route-01: first run from the project's trees to GDS
====================================================

The first run through every stage after placement (``make final`` at ``IQ_W = 9``): the
project's clock trees with a single round of branch balancing, repair after the trees, global
route with antenna repair at a 30% ratio margin, detailed route, an ECO round, filler cells, metal
fill and the GDS merge. Layout took 81 s on 8 threads from floorplan to GDS. Timing below is the
project's own reading of the final DEF, extracted with the kit's rules (maximum at ss, nominal at
tt, minimum at ff) as the sign-off does.

=========================================  ===========  =========================================
figure                                     value        note
=========================================  ===========  =========================================
setup WNS, func, ss                        +0.855 ns
hold WNS, func, ss / tt / ff               +0.506 / +0.202 / +0.097 ns
hold WNS, shift, ff                        -0.782 ns    33 endpoints, all soft outputs
lane tree, func / shift, ss                4.06 / 4.41  insertion (limit 3.5), skew 0.96 (0.6)
global route                               294 tracks   over the adjusted capacity on 243 gcell
                                                        edges, none over the real one
detailed route                             0            router violations
antennas                                   0            after route
hold buffers                               1.21%        of standard-cell area (limit 8%)
=========================================  ===========  =========================================

Faults found
------------

- The ECO round took the extraction for the timer, but laypnr keeps the timer on its estimates
  until the SPEF is read back (LPN-0014), so its repair ran on estimated wires and resized 8,383
  instances. The ECO now writes one SPEF with the maximum rules and one with the minimum rules and
  reads each for its corner.
- The branch pads were chosen from placement estimates: the update branch came out 0.4 ns late
  and set the tree's latest sink (4.06 ns). Balancing now runs again in the ECO on extracted wires
  (route-02).
- In shift the soft outputs are timed against scan_clk's mean arrival, which the lane tree sets
  about 0.7 ns after the clk_fec tree at ff. The flow's constraints timed shift's port budgets
  only on the test ports, so no repair saw these; the constraints now give every port its shift
  budget in the flow's view as well.
- A macro port's leaf (clkinv_8, the clock pin and 32 flops) gave a clock-pin slew of 182 ps at
  tt against the sign-off's 150 ps; macro leaves are now clkinv_16.

The trees' own cells are dont_touch from the tree step on: the flow's ``repair_clock_inverters``
otherwise copied every inverter to its loads (1,334 became 10,363), and ``clock_tree_synthesis
-keep_tree`` refuses a clock with no tree, so the trees are built in the hook before that step.
