eco1-02: the observation flops' clocks, and the lane tree's insertion in shift
===============================================================================

The first ECO layout (eco1-01) missed the lane tree's limits: each observation flop took its
port gate's output through a ``clkbuf_2`` of its own, and the flop of ``u_sym``'s port 1 arrived
at 3.459 ns at ss in ``func`` (3.621 ns in ``shift``, skew 0.707 ns), against 3.5 ns and 0.6 ns.
Before that, every flop hung directly on its gate's output, and the sign-off's clock check found
195.66 ps of clock slew at tt at three flops (limit 150 ps). This record gives the arrangements
tried after that, each run with ``make eco1-final`` on release 1.2's routed database and read with
``scripts/clock_report.tcl``, and what was kept.

Where the time goes
-------------------

A probe of eco1-01's final layout (flow SPEF, ss) gave each port gate's clock input, its output,
and the macro pin:

.. list-table::
   :header-rows: 1

   * - Port gate
     - Gate output to macro pin
     - Gate output, slew at ss
     - Macro pin
     - Flop behind its ``clkbuf_2``
   * - ``u_coef`` port 0
     - 99 um
     - 3.016 ns, 0.163 ns
     - 3.018 ns
     - 3.245 ns
   * - ``u_intake_buf`` port 0
     - 33 um
     - 2.888 ns, 0.114 ns
     - 2.889 ns
     - 3.094 ns
   * - ``u_intake_buf`` port 1
     - 7 um
     - 3.068 ns, 0.095 ns
     - 3.069 ns
     - 3.268 ns
   * - ``u_spec`` port 0
     - 22 um
     - 3.001 ns, 0.106 ns
     - 3.001 ns
     - 3.194 ns
   * - ``u_spec`` port 1
     - 405 um
     - 2.803 ns, 0.316 ns
     - 2.822 ns
     - 3.095 ns
   * - ``u_sym`` port 0
     - 241 um
     - 3.001 ns, 0.249 ns
     - 3.010 ns
     - 3.277 ns
   * - ``u_sym`` port 1
     - 366 um
     - 3.155 ns, 0.345 ns
     - 3.172 ns
     - 3.459 ns

The three far gates drive long wires to their macros, so their outputs are slow (0.25 to 0.35 ns
of slew at ss), which both broke the registers' clock slew at tt when a flop hung there and made
a ``clkbuf_2`` behind them slow. The lane tree's other sinks lie between 2.752 ns (the earliest,
a FIFO word) and 3.219 ns, so a new sink must arrive between about 2.62 and 3.35 ns at ss, and
under about 3.34 ns for the 0.16 ns that ``shift`` adds.

Arrangements
------------

Figures marked "ECO extraction" come from the ECO script's own extraction (OpenRCX with the
kit's maximum rules at ss) on its routed database, read before fill; "flow SPEF" from the flow's
final report extraction, which the project's measurements have read at every corner since
release 1.0; "sign-off parasitics" from the sign-off's own per-corner extraction of the final
layout (its ``parasitics`` folder), read by the same script.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Lane tree at ss, ``func``: insertion / skew
     - ``shift`` insertion
     - Outcome
   * - B: at the three far ports, the macro's clock pin behind a new ``clkbuf_8`` beside the
       gate and the flop on the gate's now short output; the four near flops on their gate's
       output
     - 3.331 / 0.671 ns (ECO extraction): latest ``u_sym.u_mem/clk1``, earliest
       ``u_spec.g_gate1``'s flop at 2.660 ns
     - 3.486 ns
     - skew missed: ``u_spec``'s port 1 gate is clocked early (its long wire was balanced by the
       tree), so a flop on its fast output becomes the earliest sink
   * - C (kept): the four near flops on their gate's output; ``u_spec`` port 1 and ``u_sym``
       port 0 keep eco1-01's ``clkbuf_2``; ``u_sym`` port 1's macro pin behind a new
       ``clkbuf_8`` and its flop on the gate's output
     - 3.277 / 0.525 ns (flow SPEF); 3.357 / 0.549 (ECO extraction); 3.384 / 0.555 (sign-off
       parasitics)
     - 3.439 ns (flow SPEF); 3.512 (ECO extraction); 3.535 (sign-off parasitics)
     - met by the project's measurement, which reads the flow SPEF; over by 35 ps with the
       sign-off's parasitics (see below)
   * - D: C, and a ``clkbuf_16`` beside the ``scan_clk`` pin that takes the two inverters
       starting the ``clk_fec`` and ``pclk`` scan trunks off the pin's net
     - 3.277 / 0.527 ns (flow SPEF); 3.383 / 0.553 (sign-off parasitics)
     - 3.215 ns (flow SPEF); 3.309 (sign-off parasitics); ``clk_fec`` 2.944 and ``pclk``
       2.961 ns in ``shift`` (limit 3.0)
     - not kept: worst hold in ``shift`` at ff fell from +0.128 to +0.067 ns (sign-off,
       ``u_soft_fifo.wr_gray_low[3]`` to ``g_ptr_sync[3].u_wr.stage[0]``, a lane-to-``clk_fec``
       path that only ``shift`` times), under the ECO's goal of +0.108 ns

Arrangement C is in ``eco/layout.tcl`` (the list ``eco_macro_buffered`` names ``u_sym.g_gate1``).
It adds 16 cells: the seven flops, two ``clkbuf_2``, one ``clkbuf_8``, the chain buffer and five
delay cells on new scan hops. The frozen check lists ``u_sym.u_mem`` under ``except``, because its
port 1 clock pin moves to the new buffer's net; its place is unchanged. Arrangement D's layout
script is not kept in the repository; its figures above are from ``make eco1-final`` and
``signoff run signoff/demod_lane_eco1.toml --only parasitics,slack,clocks,electrical,frozen`` on
the working tree of b5ec99a with the scan trunk section added.

The lane tree with the sign-off's parasitics
--------------------------------------------

The project's clock report reads one SPEF, the flow's final extraction, at all three corners.
Read with the sign-off's own parasitics (maximum rules at ss), the lane tree of release 1.2 itself
is 3.357 ns at ss in ``func`` and 3.507 ns in ``shift`` (skew 0.523 ns), against the 3.219 ns and
3.381 ns that its release records give, so the ``shift`` insertion limit is missed by 7 ps on
release 1.2 and by 35 ps on the ECO, whose ``clkbuf_8`` makes ``u_sym.u_mem/clk1`` the latest
sink (3.384 ns in ``func``). The difference is the wire model: the flow's extraction uses the
platform's typical rules, the sign-off its maximum rules at ss. Arrangement D closes the
``shift`` insertion under both extractions but costs hold in ``shift`` that the ECO's goals do not
allow; closing both needs delay cells on the lane-to-``clk_fec`` and lane-to-``pclk`` paths that
``shift`` times, or a tree rebuild, neither of which was done. The item is on the pending list.
