synth-01: first synthesis of the full RTL
==========================================

The first synthesis with every unit in place set the core size and gave the cell counts for the
choice of ``IQ_W``. Synthesis runs at the slow corner (ss, 1.60 V, 100 C) against the SDC's
clocks, with registers kept by name and polarity for the sign-off proof. Each width was built with

.. code-block:: sh

   make -f tools/flow.mk synth IQ_W=<width> SYN=$PWD/build/flow/iqw/<width> STAMPS=$PWD/build/flow/iqw/stamps<width>

on one snapshot of ``rtl/`` (the same for all four rows). Standard cells exclude the eight macros;
cell area is the synthesis area less the macros' 1,713,354 um2.

=====  ==============  =========  ==============  =========================================
IQ_W   standard cells  registers  cell area, um2  synthesis estimate of the slowest clock
=====  ==============  =========  ==============  =========================================
9      47,880          9,033      489,831         clk_fec met, 0.10 ns to spare
10     50,298          9,435      513,121         clk_fec met, 0.03 ns to spare
11     54,624          9,837      551,046         clk_fec met, 0.07 ns to spare
12     57,417          10,239     576,450         clk_fec met, 0.06 ns to spare
=====  ==============  =========  ==============  =========================================

Every width lies above the planned 40,000 cells; ``IQ_W = 9`` comes nearest. An earlier build of
the same units, before their last edits, gave 48,016 / 50,881 / 53,815 / 56,615 cells. Keeping
the registers by name costs nothing measurable: on that earlier snapshot at ``IQ_W = 10`` the
build without it gave 51,290 cells against 50,881.

Core size
---------

The specification (Floorplan) sizes the core at (cell area + macro area) / 0.45 from the first
synthesis. At the default ``IQ_W = 10`` the first full build gave 2,230,737 um2 with the macros,
so the core is 4,957,193 um2: 1,574.4 um by 3,148.8 um at 2:1. Rounded to whole sites (0.46 um)
and rows (2.72 um) that is 3,423 sites by 1,158 rows, 1,574.58 um by 3,149.76 um, set in
``flow/config.mk`` as ``CORE_AREA``, with the die 12 sites and 2 rows larger on each side. The
floorplan check holds the synthesised area to 43 to 47% of that core; ``IQ_W = 9`` would give
44.4%, so the core stands whichever of the two widths is chosen.

Not checked here: timing after layout (see place-05), and the per-unit split of the cells.
