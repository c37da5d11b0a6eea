cts-01: the flow's own clock tree on the placed lane
=====================================================

A trial of the clock tree step on place-04, with the flow's tree builder unguided, to try the
post-CTS hook (``flow/post_cts.tcl``: the SDC read again with the tree built, then repair at both
corners). The hook worked: setup repair found no violation (worst slack +0.781 ns) and hold repair
fixed 111 endpoints with 300 buffers. The tree itself misses the limits on clk_lane that the
specification gives in Clocks, resets and modes.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_lane" has 9285 sinks.
   [INFO CTS-0901]  Latency 2661.3 - 4393.3 ps, skew 1732.1 ps, largest slew at a register 165.1 ps, wire 164254 um
   [INFO CTS-0901]  Latency 1312.2 - 1322.5 ps, skew 10.3 ps, largest slew at a register 112.6 ps, wire 1921 um    (clk_fec)
   [INFO CTS-0901]  Latency 864.7 - 870.4 ps, skew 5.7 ps, largest slew at a register 109.4 ps, wire 2408 um      (pclk)
   [INFO CTS-0901]  Latency 1125.6 - 4425.3 ps, skew 3299.7 ps, ...                                              (scan_clk, to the 3 root muxes)

=========  ==============  ===========  ==============  =========
tree       insertion, ns   limit, ns    skew, ns        limit, ns
=========  ==============  ===========  ==============  =========
clk_lane   2.66 to 4.39    3.5          1.73            0.6
clk_fec    1.31 to 1.32    3.0          0.01            0.5
pclk       0.86 to 0.87    3.0          0.01            0.5
=========  ==============  ===========  ==============  =========

Cause
-----

The builder gave clk_lane 18 levels at its deepest and balanced the eight engine clock gates only
coarsely against the ungated branch. The root muxes were left where the placer put them, so
scan_clk runs from the north end to each of them through up to 15 buffers (4.4 ns), which the
lane tree's limit also counts in shift mode. Part of the lane logic then also lay beyond the
3.4 mm reach of the clk_lane pin (place-05 moves it back).

What follows
------------

The lane tree needs the project's own clock script, as planned in the specification (Clocks,
resets and modes):
the root muxes placed for both clk_lane and scan_clk, two trunk stages, the engine gates cloned
per macro row, a skew bound on the builder, and the macros hung on the register tree. That script
does not exist yet; this run only shows that the stock tree is no substitute and that the
post-CTS hook works. Insertion and skew here are the builder's own figures, not the project's
measurement, and hold was repaired against the 0.1 ns margin of the flow, not checked at tt.
