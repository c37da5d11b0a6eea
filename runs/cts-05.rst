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

Latest and earliest sinks of the kept layout (``func``, ss, extracted):
``u_fft_fwd.u_s16.position[4]`` and ``u_coef.dout1[16]``. The release run's record gives the
figures of the clean rebuild.
