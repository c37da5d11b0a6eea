power-02: the gated layout of release 1.1
=========================================

power-01 found two causes that together cost about 16 mW: the soft FIFO's 2,048 word bits,
clocked in every lane cycle although each word is written about once in 680 cycles, and the
macro clock pins, which draw their Liberty energy on every edge whether the port is selected or
not. Release 1.1 gives each FIFO word a clock gate of its own, open only in the cycle that
writes it, and gates seven macro ports (both ports of ``u_intake_buf``, ``u_spec`` and
``u_sym``, and port 0 of ``u_coef``), open in the cycles that select the port and the cycle
after. The specification's clock structure section lists every gate; ``runs/cts-05.rst``
records how the tree took them.

The transforms' delay-line macros are selected in every cycle of the workload, and port 1 of
``u_coef`` in all but 0.6% of them, so they keep a free clock. The transforms' flops shift in
nearly every cycle and their engine gates are already open for most of the workload. The other
banks of enable flops (499 bits, about 2 mW together) would save a few tenths of a milliwatt
each, less than a gate and its leaf cost, and were left as they are.

The sign-off's power check on the gated layout gives 134.94 mW at tt on the workload run
(between 122,784 and 225,181 ns), against the release goal of at most 139.0 mW and 154.42 mW on
release 1.0 (power-01). The layout, its parasitics and its activity came from
``make signoff JOBS=8`` on the sources of c2df806, whose layout inputs are those of the release
commit. The breakdown was made as in power-01:

.. code-block:: text

   LAYOUT=build/demod_lane/final/demod_lane.def \
   SPEF=build/signoff/demod_lane/parasitics/tt_025C_1v80.spef \
   ACTIVITY=build/signoff/demod_lane/activity/activity.tcl \
   openroad -exit scripts/power_breakdown.tcl

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             2.68e-02   3.32e-03   9.07e-08   3.01e-02  34.8%
   Combinational          5.40e-03   1.13e-02   1.45e-07   1.67e-02  19.3%
   Clock                  3.48e-03   1.62e-02   8.60e-09   1.97e-02  22.7%
   Macro                  2.00e-02   0.00e+00   9.25e-05   2.01e-02  23.2%
   Total                  5.57e-02   3.08e-02   9.28e-05   8.66e-02 100.0%

.. list-table:: Before (release 1.0, power-01) and after (release 1.1), mW
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - Change and where
   * - Flip-flops
     - 38.0
     - 30.1
     - ``u_soft_fifo`` 8.7 to 0.59; the rest unchanged within 0.1 (``u_fft_fwd`` 9.6,
       ``u_fft_inv`` 8.2, ``u_carrier`` 2.4)
   * - SRAM macros
     - 27.3
     - 20.1
     - ``u_intake_buf`` 4.4 to 1.53, ``u_spec`` 4.4 to 2.22, ``u_sym`` 3.1 to 1.77,
       ``u_coef`` 3.1 to 2.31; each delay-line macro 3.07, ungated
   * - Clock tree
     - 23.5
     - 19.6
     - the FIFO words' leaves are gone; the 64 word gates take 0.14
   * - Other logic
     - 17.1
     - 16.5
     -
   * - Hold buffers
     - 0.2
     - 0.3
     -
   * - Cells and Liberty
     - 106.4
     - 86.6
     - -19.8
   * - Sign-off's power_mw (with 6 mW a macro)
     - 154.42
     - 134.94
     - -19.48, goal at most 139.0: met with 4.06 mW to spare

The script's sum plus the 48 mW of the macros' fixed share is 134.62 mW, 0.32 mW under the
sign-off's figure. The difference lies in the read data of the eight macros. The kit's SRAM
Liberty times ``dout0`` and ``dout1`` from the falling clock edge, and the timer passes the
annotated activity from pin to pin only along arcs that it follows, which a clocked macro output
is not. The read data pins and the nets behind them, up to the first register, are therefore
never reached, so the activity that the workload run set on them is dropped and they count as
idle. The sign-off's own session (``build/signoff/demod_lane/power/power.tcl``) reads copies of
the macro Liberty (``macro0.lib``, ``macro1.lib``) in which these arcs are combinational, and
takes no clocks from the SDC.

The cause was found by comparing instance by instance. The sign-off's table
(``build/signoff/demod_lane/power/instances.tsv``) was set against the same table written in the
script's session, on the layout, tt parasitics and activity named above. In that session 1,090
pins had no activity: the 512 read data pins, every pin on the nets behind them, and the data
pins of the 222 registers that take the read data. The instances on these nets hold the whole
difference. Every other instance agrees to within 1e-11 W, the 64 word gates, the 7 port gates
and their gated clock nets included. The five pins on the clock input nets take the SDC
clock's rate in place of the simulated one, which changes nothing at this resolution, and fill
and tap cells have no power in either session.

.. list-table:: Power missing from the script's sum, by part (mW)
   :header-rows: 1

   * - Part
     - Instances
     - mW
   * - Buffers and inverters on the read data nets
     - 177
     - 0.258
   * - Macro read data outputs (switching)
     - 8
     - 0.044
   * - Read data registers (data pin)
     - 222
     - 0.019
   * - Total
     -
     - 0.320

With the two SRAM Liberty files read as such copies (the arcs' ``falling_edge`` made
``combinational``), the same command gives a total of 86.941 mW, or 134.94 mW with the macros'
share, and every instance equals the sign-off's table. ``scripts/power_breakdown.tcl`` is
unchanged, so the breakdown above still leaves these 0.32 mW out, most of them under logic.
The same read data nets exist on release 1.0, and the classes of power-01 add up to 106.1 mW
against the sign-off's 106.42 mW, so the earlier statement that the two agreed there to 0.02 mW
does not hold. Release 1.0's layout and activity are no longer in ``build/``, so that case was
not rerun. The goal is judged on the sign-off's figure.

Each gate's enable timing, its test enable, reset and hold at the gated sinks were reviewed
before the gates were built (``doc/design_review.rst``, FR-6 to FR-10). The gate unit bench
(``tests/unit/run_gates.sh``) shows each gate open in every cycle in which its registers or
macro pins load and closed in the idle cycles that the specification names.
