85mhz-02: the grade's first layouts
===================================

The 85 MHz grade synthesises ECO 1's RTL against its own SDC (``clk_lane`` at 11.764 ns) and
lays the netlist out by the whole flow on the compact derivative's outline (``make 85mhz-final``,
flow variant ``85mhz``). Eight layouts were made on 2026-12-25, each from the floorplan or from
the routed database on, and each was read with the project's clock report at ss on the corner's
own extraction and, where said, the sign-off's timing groups and the whole measurement set
(``make measure-85mhz``). This record gives what each layout showed and what the next one
changed.

Synthesis
---------

The grade's synthesis took 10 s and gave 47,357 cells (ECO 1's at 80 MHz: 47,349) on
2,179,827 um2 with macros. Its estimate before layout, with ideal clocks and wires by fan-out,
has a worst slack of -2.722 ns (``u_intake.s_ready``) against -2.008 ns for ECO 1's, and those
figures are the synthesis tool's own, not a prediction of the routed slack.

What the first layout showed
----------------------------

The first layout used the compact derivative's settings and scripts unchanged. Global
placement gave a worst setup slack of +0.260 ns with ideal clocks, and global routing with
the built trees +0.411 ns on ``clk_lane`` (``s_valid`` to ``u_intake.s_ready``). After routing,
setup and hold passed in both modes at every corner by the sign-off's timing group. The worst
setup path was a soft output, on the unchanged ``clk_fec``:

.. code-block:: text

   0.0475 slack (MET)  u_soft_fifo.m_data[6]$_DFFE_PP0P_ -> m_data[6] (output port clocked by clk_fec)
   0.2080 slack (MET)  u_fft_fwd.u_s16.u_bf.y_re[1]$_DFF_P_ -> u_fft_fwd.u_t1.u_mul.prod_rr[23]$_DFF_P_

That output path runs from its register through a ``buf_1``, an inverter pair, two hold buffers
and a 1.31 ns delay cell, on nets that leave the pin and come back, which is review finding CR-6.
The lane tree missed both its limits, and the clock pin slew at tt was over the sign-off's limit:

.. code-block:: text

   lane  ss  8900  3.593  3.500  0.624  0.600  u_soft_fifo.g_word[15].word[13]$_DFF_P_/CLK / u_spec.g_gate1.enable_observed$_DFF_P_/CLK INSERTION MISSED SKEW MISSED
   fail slew/func/tt_025C_1v80: 165.3 ps (at most 150), u_intake.ib1_addr[6]$_DFFE_PP_/CLK; 4 of 9052 pins over

Nearly every part of the lane tree ended 0.2 to 0.3 ns later than on the compact derivative. At
the tree step the latest branch without delay cells was ``u_gate_update``'s at 3.264 ns, against
3.065 ns for the derivative's latest (``ctree_lane_stand``); the update engine's sinks needed 32
leaf drivers and 8 hubs there, against 22 and 6, because timing-driven placement at the faster
clock spread the engines' registers further. The balance pads every branch to the latest, so
the whole tree moved with it.

Changes, layout by layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 12 32

   * - Layout
     - Change
     - Lane insertion func / shift at ss (ns)
     - Skew (ns)
     - What it showed
   * - 1
     - the compact derivative's settings
     - 3.593 / 3.648
     - 0.624
     - engines spread; latest branch at the tree step 3.264 ns; 73 of 259 port path cells
       beyond 150 um, the farthest 503.7 um (``s_data[9]``'s inverter pair)
   * - (1)
     - ``-skip_register_spreading`` for global placement
     - 
     - 
     - the same final DEF byte for byte (sha256 ``55f99ab5``), so the option was dropped
   * - 2
     - placement density 0.62 in place of 0.55
     - 3.590 / 3.621
     - 0.575
     - latest branch at the tree step 3.195 ns; the FIFO words latest after routing
   * - 3
     - placement density 0.70
     - 3.450 / 3.450
     - 0.685
     - latest branch at the tree step 3.020 ns; the sign-off's slack and clocks groups pass;
       four port gate sinks (``u_intake_buf.u_mem/clk1`` and three observation flops) 0.6 to
       0.7 ns before the rest
   * - 4
     - port path cells moved beside their pins after the tree's repair and again on the routed
       database, hold repaired after each move
     - 3.433 / 3.454
     - 0.740
     - every port path cell within 117.9 um; ``u_coef.g_gate0``'s observation flop the earliest
       sink (2.693 ns)
   * - 5
     - delay cells ahead of the port gate leaf buffers whose sinks start over 0.45 ns before the
       latest sink (five cells)
     - 3.433 / 3.454
     - 0.548
     - all 17 measurements pass, and every sign-off check but ``record``; the clock pin slew at
       tt is 143.47 ps, 6.5 ps under the limit, at the port registers of ``ctree_lane_12``; two
       SRAM clock pins behind far leaf buffers see 292 and 317 ps at tt
   * - 6
     - leaf drivers whose register pins see over 0.2 ns at ss one size larger (46 cells), and a
       ``clkbuf_8`` beside each SRAM clock pin over 0.3 ns (two), after the delay cells
     - 3.536 / 3.556
     - 0.649
     - ``u_spec.u_mem/clk1`` latest: its branch had a delay cell from the step before and then
       the new buffer; the register slew rose to 147.0 ps, because ``ctree_lane_12``'s input
       comes from a hub that the balance had slowed to an ``inv_6`` (0.68 ns edge at tt), and a
       larger leaf loads it more
   * - 7
     - the sharpening first, and no delay cells for a branch that it buffered; where the leaf's
       input edge is over 0.45 ns, the hub gets the next faster inverter in place of a larger
       leaf (seven hubs)
     - 3.433 / 3.454
     - 0.547
     - all 17 measurements pass; the clock pin slew at tt is at most 120.4 ps at registers and
       126.8 ps at SRAM clock pins

A placement density of 0.70 is local: the cells and macros fill 62.93% of the core after the
scan swap at either density, and the placer spreads the cells less far from each other. The
latest branch at the tree step fell with the density, from 3.264 to 3.195 and 3.020 ns. Global
routing of layout 7 ends with 2,579 tracks over the adjusted capacity on 1,951 gcell edges, all
with free tracks (the compact derivative: 1,039 on 619), its tightest area at the south edge
beside ``u_intake_buf`` at 117% of what detailed routing can fill, and detailed routing ends with
no violation.

The port path step (``flow/85mhz/port_paths.tcl``) finds the cells by the same rule as the
measurement and moves each one that stands over 120 um from its pin to a free site beside the
cell before it toward the pin. The detours had given the soft output's paths hold, so hold is
repaired again after each move. In layout 4 it moved 51 cells after the tree's repair and one on
the routed database.

The delay cells of layouts 5 to 7 go ahead of the leaf buffers below the port gates
(``flow/85mhz/trim.tcl``), from the balance's table, aimed at 0.3 ns before the latest sink:

.. code-block:: text

   [INFO FLW-0979] ctree_update_gate_leaf_2: sinks from 2.700 ns, the latest sink at 3.376 ns
   [INFO FLW-0977] ctree_update_gate_leaf_2: sky130_fd_sc_hd__clkbuf_4 ahead of it
   [INFO FLW-0978] 3 delay cells ahead of port gate branches

The trim's figures come from its own extraction on the routed database, which reads the
latest sink 0.057 ns earlier than the project's clock report on the corner's extraction.

Layout 7
--------

.. code-block:: text

   func   lane  ss  8900  3.433  3.500  0.547  0.600
   func   lane  tt  8900  1.932  3.500  0.365  0.600
   func   lane  ff  8900  1.294  3.500  0.259  0.600
   shift  lane  ss  8900  3.454  3.500  0.547  0.600
   shift  lane  tt  8900  1.947  3.500  0.365  0.600
   shift  lane  ff  8900  1.304  3.500  0.259  0.600
   func   fec   ss    79  2.424  3.000  0.026  0.500
   shift  fec   ss    79  2.834  3.000  0.026  0.500
   func   apb   ss    89  2.401  3.000  0.013  0.500
   shift  apb   ss    89  2.760  3.000  0.013  0.500

   port_registers: PASS 66 port registers within 150.0 um, farthest 59.4 um (s_data[28], ...); 189 path cells within 150.0 um, farthest 117.9 um (m_data[27], output510 (buf_6))
   hold_tt: PASS (func) worst hold slack 0.235 ns at tt
   sram_hold_margin: PASS (func) least margin 0.218 ns (estimate) at u_ffw_dl64.u_mem/din0[21], ff
   hold_buffer_share: 2.20 % of standard-cell area
   utilisation 62.93 % (cells + macros) / core after the scan swap
   scan_capture: PASS (all 178 gate faults detected by 64 patterns)

The lane tree keeps 0.067 ns of insertion in ``func`` and 0.046 ns in ``shift`` at ss, and 0.053
ns of skew. The sharpening of layout 7 resized these hubs and added two buffers:

.. code-block:: text

   [INFO FLW-0980] ctree_lane_hub_3: sky130_fd_sc_hd__clkinv_8 for u_intake.framing_err$_DFF_PP0_/CLK, whose clock slew is 0.211 ns
   [INFO FLW-0980] u_spec.u_mem/clk1: a clkbuf_8 beside it, whose clock slew is 0.426 ns
   [INFO FLW-0981] 9 clock cells resized or added for sharp edges

The sign-off's figures for this layout are in the release record.

What was not tried
------------------

Keeping each soft FIFO word's flops together (review finding CR-3) was not tried; the words are
the latest sinks in every layout. The synthesis was not run at another setting, and no RTL change
was needed, because every path class meets 11.764 ns on layout 7.
