release-02: the release run of e2daf7a
======================================

``make signoff JOBS=8`` on a clean clone of commit e2daf7a rebuilt the lane from the RTL to GDS
with the project's clock trees, ECO and fill, ran the whole sign-off in both modes and the
measurement scripts (about 30 minutes). The release run before it (release-01, commit f4ac451,
the flow's own tree builder) is the comparison.

.. code-block:: text

   FAIL  slack        47 of 49 items passed
         fail output_hold/shift/ff_n40C_1v95: -0.1412 ns, u_soft_fifo.m_data[8]/Q to m_data[8]; 33 of 84 endpoints miss
   PASS  drc 3 of 3   PASS  lvs 11 of 11   PASS  gatesim 24 of 24   PASS  rtl 7 of 7   PASS  mutants 2 of 2
   SIGNOFF FAIL demod_lane (not signed off): 28 passed; failed: slack, record
   clock_report: FAIL (func) 2 limits missed      lane ss 3.583 ns (3.500), skew 0.680 ns (0.600)
   clock_report: FAIL (shift) 2 limits missed     lane ss 3.943 ns, skew 0.680 ns

================================  ===========================  ===========================
figure                            release-01 (f4ac451)         release-02 (e2daf7a)
================================  ===========================  ===========================
func setup, ss                    -2.902 ns (4 scan_in paths)  +0.050 ns
shift hold, ff                    +0.104 ns                    -0.141 ns (33 soft outputs)
lane tree, ss, func               4.60 ns, skew 1.95 ns        3.58 ns, skew 0.68 ns
clk_fec / pclk trees, shift, ss   5.45 / 5.58 ns               2.61 / 2.53 ns
hold buffers                      1.20%                        1.68%
placed cells                      54,619                       55,691
================================  ===========================  ===========================

The project's trees moved the root multiplexers to where both the functional pins and
scan_clk reach them, which closed the clk_fec and pclk trees in shift, and brought the lane tree
within 0.08 ns of both limits. The same balance puts the lane tree 0.4 ns after the clk_fec tree
at ff, and the soft outputs' shift budget counts from the mean scan_clk arrival that the lane
tree sets, so those outputs now miss their shift hold. Padding them would cost about three times
as much at ss, where the func output budget leaves 0.05 to 0.14 ns. The scan_in padding that
failed release-01 is gone, since hold is now repaired on extracted wires in the ECO. The record
check failed because no run with ``--record`` has been made on this layout.
