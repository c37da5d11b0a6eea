power-01: where the power of release 1.0 goes
=============================================

The sign-off's power check on the layout of release 1.0 (bf40235; the layout was rebuilt from
a015aeb, whose build inputs are the same) gives 154.42 mW at tt on the workload run, between
122,784 and 225,181 ns. Of this, 48 mW is the 6 mW per macro that the limits add for the IR-drop
analysis, which no design change moves. The rest, 106.4 mW, comes from the cells and the
macros' Liberty.

The breakdown below is OpenROAD's ``report_power`` on the same routed layout, with the
sign-off's tt parasitics and the activity that its workload simulation wrote, followed by the
sum of ``sta::instance_power`` by class and by unit. It was made with

.. code-block:: text

   signoff run signoff/demod_lane.toml --only power --out build/signoff/power-v10
   LAYOUT=build/demod_lane/final/demod_lane.def \
   SPEF=build/signoff/power-v10/parasitics/tt_025C_1v80.spef \
   ACTIVITY=build/signoff/power-v10/activity/activity.tcl \
   openroad -exit scripts/power_breakdown.tcl

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             3.48e-02   3.21e-03   9.09e-08   3.80e-02  35.8%
   Combinational          5.44e-03   1.19e-02   1.43e-07   1.73e-02  16.3%
   Clock                  4.27e-03   1.92e-02   9.08e-09   2.35e-02  22.1%
   Macro                  2.72e-02   0.00e+00   9.25e-05   2.73e-02  25.7%
   Total                  7.17e-02   3.43e-02   9.28e-05   1.06e-01 100.0%

.. list-table:: By class and unit (mW)
   :header-rows: 1

   * - Class
     - mW
     - Largest parts
   * - Flip-flops
     - 38.0
     - ``u_fft_fwd`` 9.6, ``u_soft_fifo`` 8.7, ``u_fft_inv`` 8.1, ``u_carrier`` 2.4
   * - SRAM macros
     - 27.3
     - ``u_intake_buf`` 4.4, ``u_spec`` 4.4, each 256x32 macro 3.1
   * - Clock tree
     - 23.5
     - 1,194 cells for 8,886 lane sinks, 79 ``clk_fec`` and 89 ``pclk`` sinks
   * - Other logic
     - 17.1
     - not split by unit, since synthesis names most gates by number
   * - Hold buffers
     - 0.2
     -

Two causes stand out. The soft FIFO's 2,048 word bits are enable flops clocked in every lane
cycle, although each word is written about once in 680 cycles (48 words a block, 64 words deep).
Their clock pins alone take about 8.1 mW, and the leaves that drive them a share of the tree's
power. Every macro clock pin draws its Liberty energy (9.59 pJ an edge on a 256x32 macro, 13.81
pJ on a 512x32) whether the port is selected or not, so each pin costs 1.53 mW or 2.21 mW at 80
MHz. The workload's activity shows how often each port is idle (chip select off):

.. list-table:: Idle share of the macro ports on the workload
   :header-rows: 1

   * - Macro
     - Port 0
     - Port 1
   * - ``u_intake_buf``
     - 79%
     - 77%
   * - ``u_spec``
     - 51%
     - 50%
   * - ``u_sym``
     - 25%
     - 63%
   * - ``u_coef``
     - 50%
     - 0.6%
   * - delay lines of both transforms
     - 0%
     - 0%

A gate per idle port saves about 7.8 mW, and a gate per FIFO word about 8 mW and the leaves
that drive the words. The transforms' flops shift in nearly every cycle of the workload, and
their engine gates are already open for most of it, so they offer little. The other banks of
enable flops (499 bits, about 2 mW in all) save at most a few tenths of a milliwatt each and
were left as they are. power-02 records the change.
