signoff-01: first full sign-off of the routed lane
==================================================

The first routed lane at IQ_W 9 (48,062 synthesised cells, the flow's own clock tree builder,
no project clock script yet) went through the whole sign-off in both modes:
``signoff run signoff/demod_lane.toml -j 6 --out build/signoff/full1``, on the layout of
``make final`` at commit a8cde7f (about 24 minutes).

.. code-block:: text

   FAIL  slack        44 of 48 items passed
         fail setup/func/ss_100C_1v60: -4.2502 ns, scan_lockup_15_1/Q to u_clk_rst.u_rsync_apb.stage[0]/SCD; 11 of 20949 endpoints miss
         fail output_hold/shift/ff_n40C_1v95: -0.072778 ns, u_soft_fifo.m_data[30]/Q to m_data[30]; 31 of 84 endpoints miss
   PASS  gatesim      24 of 24     PASS  lvs          11 of 11     PASS  drc          3 of 3
   PASS  mutants      2 of 2       PASS  rtl          7 of 7       PASS  ir           2 of 2
   SIGNOFF FAIL demod_lane (not signed off): 28 passed; failed: slack, record

Every check but slack and record passed; record needs a committed ``runs/signoff.csv``.

Cause and fix
-------------

The eleven failing setup endpoints in func were all scan paths into scan inputs, which
``scan_en`` = 0 leaves unread. Five started at ``scan_in`` under the test ports' 10 ns input
budget against ``clk_lane``, which leaves under 2 ns from the pin at the north end to a chain's
first flop (up to 3 mm away). One was the lockup hop of chain 15 from the ``clk_fec`` tree to a
``pclk`` flop, a path between two asynchronous clocks that only the flow's view had bounded.
The constraints now bound ``scan_in`` in func like an asynchronous input (11.1 ns, no hold) and
bound the ``clk_fec`` to ``pclk`` hop like a crossing in func too. A first try that instead
started each chain at the lane flop nearest the scan pins made it worse (-5.6 ns), since even the
nearest lane flops lie about 1 mm from the pins, and was dropped.

The shift-mode output hold on ``m_data`` at the fast corner comes from the trees' balance: port
budgets count from the mean clock arrival, which the large lane tree dominates, so the
``clk_fec`` tree's outputs change early against it. The flow's view of the constraints now also
times every port against ``scan_clk``, so that repair sees it.

========================  ==========================  ==========================
figure                    signoff-01                  after the constraint fix
========================  ==========================  ==========================
func setup, ss            -4.250 ns (11 endpoints)    met
func setup, tt            -2.247 ns (4)               met
func setup, ff            -1.447 ns (1)               met
shift output hold, ff     -0.073 ns (31)              -0.272 ns (33)
========================  ==========================  ==========================

The second column is ``signoff run ... --only slack`` (``build/lead/s3``) on a layout that also
carried the project's first clock-tree script, whose trees move the output hold the other way.
