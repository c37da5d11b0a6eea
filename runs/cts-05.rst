cts-05: word and port gates in the lane tree
============================================

Release 1.1 adds 64 FIFO word gates and seven SRAM port gates (power-01, power-02). Each drives
32 flops or one macro clock pin. Hung on the lane root like the engine gates, each would have
taken a branch of its own (a top driver, a hub and a leaf), so the tree script now takes a gate
with no more sinks than one leaf as a leaf gate, which stands where a hub inverter and a leaf
inverter would. The trials were judged after clock tree synthesis with placement estimates
(``scripts/clock_report.tcl`` at ss in ``func``) and the last on the routed and extracted
layout (``make final``). The lane tree of release 1.0 read 3.52 ns with placement estimates and
3.32 ns routed.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - Insertion
     - Skew
     - Wires
   * - leaf gates below ``clkbuf_8`` buffers of up to 16 gates on the hubs' net
     - 4.25 ns
     - 0.74 ns
     - placed
   * - the same with ``clkbuf_16`` buffers of up to 32 gates
     - 4.21 ns
     - 0.73 ns
     - placed
   * - leaf gates joined to the nearest net that drives hubs, no buffer
     - 4.21 ns
     - 0.91 ns
     - placed
   * - stand-ins split by spread (over 1,000 um of half-perimeter) as well as by count
     - 3.75 ns
     - 1.10 ns
     - placed
   * - leaf gates balanced as hubs
     - 3.75 ns
     - 0.63 ns
     - placed
   * - six hubs to an express inverter in place of three (rejected)
     - 4.04 ns
     - 0.69 ns
     - placed
   * - gates copied when spread over 800 um in place of 1,000 um (rejected)
     - 3.88 ns
     - 0.69 ns
     - placed
   * - balanced leaf gates, split stand-ins
     - 3.49 / 3.53 ns
     - 0.62 ns
     - routed
   * - one express level of up to three hubs an inverter on every branch
     - 3.67 ns
     - 0.69 ns
     - placed
   * - the same
     - 3.303 / 3.377 ns
     - 0.513 ns
     - routed
   * - each FIFO word a register of its own, its gate driving its 32 flops directly
     - 3.556 / 3.728 ns
     - 0.614 ns
     - routed
   * - a leaf gate loaded over 0.04 pF drives its sinks through a ``clkbuf_16``; gates join
       the nearest hub net with 0.30 pF of room; ``clkbuf_8`` stand-ins; branch pads from a
       measured table
     - 3.642 ns
     - not kept
     - routed
   * - a later balancing round gives a branch that its pads carried past the target a shorter
       pad or none
     - 3.506 ns
     - not kept
     - routed
   * - the lane root mux a ``mux2_8``
     - 3.284 / 3.454 ns
     - 0.617 ns
     - routed
   * - leaves under 0.035 pF a ``clkinv_4`` (kept)
     - 3.219 / 3.381 ns
     - 0.467 ns
     - routed

The first trials kept the lane's stand-in branch, which held the FIFO in release 1.0, as one
branch. With the 2,048 word flops gone from its count it no longer split, and its one top
driver carried 0.48 pF of wire across the lane's west strip (0.66 ns at ss). Splitting
stand-ins by spread, as gates already were, took 0.45 ns off. The balancing cannot slow a gate
that stands at the hub level unless it treats the gate as a hub, so an intake port gate ended
1.1 ns before the latest sink until it did.

Each branch then ended within 0.2 ns of the others except the widest transform branches. Those
had 12 to 16 hubs and took a second express level, two more inverters on every sink, while the
other branches had one. A branch now takes a single express level with an inverter for every
three hubs, and the top driver takes the longer net. Driving six hubs from one inverter was
worse (4.04 ns), because the top driver then carried the branch's whole spread. Copying gates
at 800 um of spread put more loads on the root mux and moved the latest branch elsewhere.

Splitting the FIFO's word array into 64 registers (so that the sign-off's checks no longer took
it for a memory) moved the words onto gates of their own, and those gates first drove their 32
flops directly: the word flops saw 413 ps of clock slew at tt, against 150 ps, and the tree
ended at 3.556 ns. A gate whose sinks load it over 0.04 pF now drives them through a
``clkbuf_16`` (the gate leaf). A gate joins the nearest net that drives hubs only where 0.30 pF
of room is left, since the nearest net alone overloaded one top driver. The stand-in of a
split branch is a ``clkbuf_8``: the ``clkbuf_4`` took 0.54 ns where a gate takes 0.42 ns.
Branch pads are chosen from delays measured beside a top driver at ss (``clkdlybuf4s50`` 0.95 ns,
``s25`` 0.72, ``s15`` 0.60, ``clkbuf_4`` 0.37, ``clkbuf_8`` 0.20; a ``clkbuf_2`` took 0.42 ns
for its nominal 0.25), and a later round gives a branch that overshoots a shorter pad or none.

The lane root mux drove 22 branch heads in 0.66 ns at ss; a ``mux2_8`` there took 0.22 ns off
the insertion. The earliest sinks were then on the lightest leaves, whose inverters switched
fastest; leaves under 0.035 pF take a ``clkinv_4``, which took the skew
from 0.617 to 0.467 ns. ``scan_clk`` now feeds the ``clk_fec`` and ``pclk`` muxes through the
trunk, so that its pin meets a tree driver (the sign-off's port buffer check).

Latest and earliest sinks of the kept layout (``func``, ss, extracted):
``u_perbin.tag_blk[1][0]`` and ``u_coef_update.prod_rr[16]``. ``clk_fec`` ends at 2.293 ns
(2.786 in ``shift``) with 0.045 ns of skew, ``pclk`` at 2.270 ns (2.734) with 0.092 ns. These
are ``make signoff JOBS=8`` on the sources of c2df806 (``build/measure/clock_report_*.log``);
the release run's record gives the figures of the clean rebuild.
