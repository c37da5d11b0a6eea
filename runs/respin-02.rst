respin-02: the lane reset asserted at a clock edge
===================================================

Release 1.8 as first laid out (``7e74e34``) cleared the lane domain as soon as ``rst_n`` fell. In
``coef_update`` the registers behind ``u_coef``'s port 0 select, write enable and collision term
were cleared with it, while port 0's clock kept running through the reset. A fall that reached
the macro within its setup and hold window at the edge ending a cycle that presented a write
could leave the bin with part of the word. The change makes the lane reset synchroniser sample
the pin (``respin/rtl.patch``), so ``rst_lane_n`` falls just after the first ``clk_lane`` edge
that finds ``rst_n`` low. Seven layouts were made on 2026-12-26 in the working build, each read with
a partial sign-off (slack, clocks, electrical and, where said, crossings) and the project's
measurements (``make measure-respin``).

The function
------------

The unit bench ``coef_reset`` (``tests/unit/coef_reset_tb.sv``) drops ``rst_n`` 3.53 ns after a
falling edge of the lane clock in a cycle that presents a write-back, and 4.71 ns after one in a
cycle that presents an APB coefficient write. On release 1.7's lane reset, which release 1.8
carried (``make respin-reset-before``), both cycles fail:

.. code-block:: text

   [523000] ERROR csb0/web0 00 at the falling edge, 11 at the rising edge
   [829000] ERROR bin 5a reads 11112222, expected 01230456: a write-back presented in the cycle in which rst_n falls lands whole
   [865000] ERROR csb0/web0 00 at the falling edge, 11 at the rising edge
   [1171000] ERROR bin 21 reads 11112222, expected 76543210: an APB write presented in the cycle in which rst_n falls lands whole
   coef_reset_tb FAIL: 4 errors, port 0 controls moved in 2 cycles

On the respin's RTL it passes, and with ``+break=1`` it fails. The sign-off's bench on the
respin's copy (``make respin-function``) passed 18 of 18 runs with the new assertion
``a_coef_inputs_steady`` on (block interval 512, latency 1,089, update lead 506 cycles), after
one fix: ``resets_min`` starts from a random state with both resets high for six cycles, and
with the lane reset acting only at an edge a random port gate state there failed
``a_edge_when_selected`` on ``u_coef``. The wrappers' port gate rules now wait until the reset has
been low once. Synthesis gives 47,103 cells, 9,050 of them registers (the first release 1.8:
47,043).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Layout
     - Change
     - What it showed
   * - A
     - the reset change on 7e74e34's flow
     - The placer packed the derotator's table look-up into the south channel (median
       y 59.8 um, against 212.2 um on 7e74e34's layout). Global route 148% of what detailed
       routing can fill at (662.4, 13.8) um, 2.5% of the die over 100%, 3,478,919 um (7e74e34:
       125%, 2.0%, 3,232,550 um). Sign-off: setup -0.922 ns at ss
       (``u_derot_slice.a10[2]`` to ``u_sincos.cos_q[14]`` through a ``buf_2`` driving 555 fF),
       56 pins over the slew limit, lane tree 3.533 / 3.684 ns at ss. The reset measurement:
       the tree reached its last flops 10.1 ns after the synchroniser's clock at ss, and
       ``u_coef``'s ``csb0`` 1.548 ns and ``csb1`` 0.426 ns late for the next edge's setup.
   * - B
     - the south channel capped at 40% like the row channels
     - Global route 114%, 0.8% over 100%, 3,171,831 um. Sign-off slack, clocks and electrical
       pass (setup +0.225 ns at ss); all 17 measurements of that time pass, lane tree 3.284 /
       3.367 ns, skew 0.522 ns at ss.
   * - C
     - trial: a second synchroniser in the RTL for ``coef_update`` and ``u_coef``'s wrapper,
       and ``u_coef``'s read select held off by it
     - The placer put the soft FIFO beside its pins and the forward transform south (a
       different arrangement from two more registers). Global route 126%; lane tree 3.584 /
       3.682 ns, skew 0.687 ns; setup -0.318 ns; slews to 2.9 ns. Dropped.
   * - D
     - B's netlist; after the tree step, the registers behind ``u_coef``'s inputs and port gate
       enable (15) on a buffer fed from the tree's root
     - The root was taken as the first load of the synchroniser's output net, which was the
       next flop of its scan chain: ``scan_flush`` failed on chains 2, 4, 5 and 6. The root is
       now found by walking up from the registers' pins through buffers.
   * - E
     - the root found from the registers
     - Hold repair padded the branch's removal checks (0.33 ns at ff at the tree step) with a
       ``dlygate4sd3_1`` in place of the branch buffer and three delay cells at the tree's root,
       3.4 ns at ss, and the assertion reached the port gate's enable 1.584 ns late at ss.
   * - F
     - the flow's repair leaves the branch's removal checks alone
     - Sign-off slack, clocks and electrical pass (setup +0.269 ns at ss, hold +0.120 ns at
       ff); all 20 measurements pass. The release run of a60027c then signed it off with one
       failure, the antenna check on ``net5593`` (below).
   * - G
     - on the routed database, ``rebuffer5593`` moved beside ``u_ffw_dl128.u_mem/din0[6]`` and
       its two nets routed again (``flow/respin/antenna.tcl``; released)
     - The sign-off's antenna check, run as the sign-off runs it on the final DEF, finds no
       violation. Slack, clocks and electrical pass, and all 20 measurements pass with the same
       figures as F.

The antenna fault of layout F: the routed trim's last detailed route found one antenna fault by
its own check and cured it with a bridge, which took ``net5593`` over 62 um of met4 at
x = 368 um. The router's check credits the driver's diffusion there (allowed ratio 2,778), the
sign-off's does not (400):

.. code-block:: text

   Net: net5593
     Pin:   u_ffw_dl128.u_mem/din0[6] (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio: 1741.20
         Required ratio:  400.00 (Side area) (VIOLATED)

A diode beside the pin, with the net routed again, left the same fault, because the router took
a met4 bridge again through the crowded rows at x = 375 um. With the buffer beside the pin the
long wire is on the buffer's input, whose gate passes.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 7e74e34 (release run, runs/release-11.rst)
     - layout G (F's figures where the same)
   * - setup at ss (sign-off), func
     - +0.473 ns
     - +0.269 ns
   * - lane tree at ss, func / shift, skew
     - 3.311 / 3.438, 0.547 ns
     - 3.283 / 3.369, 0.530 ns
   * - global route, tightest area
     - 125%
     - 115%
   * - reset at ``u_coef`` at ss (setup of the assertion's latest arrival)
     - cleared by the pin, not timed
     - +1.780 ns (port gate enable), +3.411 ns (``csb0``)
   * - hold buffers, SRAM margin tt / ff
     - 1.78%, 0.346 / 0.226 ns
     - 1.77%, 0.337 / 0.220 ns

Layout F's reset measurement at ss:

.. code-block:: text

   pin                                  setup ns      hold ns
   u_coef.g_gate0.u_gate.u_cell/GATE       1.780        5.059
   csb0                                    3.411        4.271
   csb1                                    4.336        5.917
   web0                                    6.945     >= 1.325
   reset_assert: PASS (func) the lane reset reaches 12 inputs of u_coef.u_mem and its port gates
   from its clocked stage alone; setup 1.780 ns, hold 1.325 ns, ss

The measurement fails on release 1.7's layout, whose synchroniser is cleared by the pin
(``make measure-respin-bad``). The paths it times through the collision comparator
(``u_fft_fwd.u_tags.out_idx`` to ``csb0`` and the port gate) are masked in the circuit once the
collision register is clear, so the figures are pessimistic there. The full sign-off, views and
measurements of the released layout are in the release record.

Figures of the released layout for the specification
------------------------------------------------------

Read on 2026-12-26 from the working build of layout G, whose final DEF (sha256 652ed251...) is
the one the release run of 0f13f97 rebuilt, with each corner's own extraction. The lane reset's
tree and branch (``make respin-reset-report``, ``scripts/reset_tree.tcl``, no verdict):

.. code-block:: text

   reset_tree: synchroniser clock at 3.075 ns, ss (late arrival)
   reset_tree: reset_branch_coef is sky130_fd_sc_hd__buf_2 at (366.6, 1142.4) um with 8 loads
   reset_tree: of the 200 worst recovery paths from the synchroniser the latest reaches u_carrier.sym0_din_car[30]$_DFF_PP0_/RESET_B 10.695 ns after its clock, ss
   reset_tree: removal at the reset branch 0.323 ns, ff

The branch buffer's eight loads are six of the forward transform's output tags and two of the
flow's repair buffers, which drive the other nine registers; its input comes from the
synchroniser's test multiplexer through two more of them (``load_slew8245``, ``load_slew8246``).
The routed cell area, by ``scripts/utilization.tcl`` on the final DEF
(``LAYOUT=build/flow/orfs/results/sky130hd/demod_lane/respin/6_final.def openroad -no_init
-exit scripts/utilization.tcl``; its targets are the floorplan's and do not apply here):

.. code-block:: text

   cells             55041 instances         589071 um2
   taps              16109 instances          20156 um2 (left out)
                    78.48 %  with taps, for reference

so 609,227 um2 with taps, 50.6% of the 1,205,007 um2 of rows outside the macros' keep-outs. The
synthesis (``build/respin/synth/results.txt``) gives 47,103 cells and 2,178,768.6 um2 with the
macros, so 465,417 um2 of standard cells.
