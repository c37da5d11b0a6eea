release-15: releases 1.4 to 1.8 signed off again with the design's SDCs as the specification fixes them (f44183b)
=================================================================================================================

From f44183b the design's SDCs (``constraints/demod_lane.sdc``, ``constraints/demod_lane_85mhz.sdc``)
and ``flow/config.mk`` equal the specification's locked copies, and synthesis, the flow, the ECOs
and the views read the design's SDC alone, as they did when each released layout was built. The
design's SDC gives the sixteen macro clock pins 0.15 ns of hold uncertainty and no setup figure;
``constraints/macro_clock_pins.sdc``, read after it, gives them both (1.2 ns of setup in
``func``, 1.5 ns in ``shift``). ECO 2's and the respin's sign-off configurations list it; the
compact derivative's, the grade's and ECO 3's are locked and name the design's SDC alone (the
integration notes, SRAM models and Known issues).

``make signoff JOBS=8`` on a clean checkout of f44183b (``build/`` empty), cloned beside the
specification's locked copy so that the lock check ran, rebuilt the seven layouts from the RTL to
GDS, extracted them at ss, tt and ff, wrote the views and pictures and ran the five sign-off
configurations with ``--record`` beside the project's measurements, as ``runs/release-12.rst``
describes. It started at 08:19, beside a CI run for its first 22 minutes and a mutant run from 08:50
for 16 minutes (below), and ended at 11:47 after 208 minutes with exit 2: 17 of its 20 steps passed, and
the sign-offs of the compact derivative, the grade and ECO 3 each failed on the rtl check alone.
Each of the three was run again in the same checkout (below).

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   PASS  lock         3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   SIGNOFF PASS demod_lane_respin: 30 passed; not applicable: frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          7 of 7 items passed, 4394 s
   PASS  sdc          25 of 25 items passed
   SIGNOFF PASS demod_lane_eco2: 31 passed; not applicable: levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5), in the release run
   FAIL  rtl          4 of 6 items passed, 3841 s
           fail registers: 2 of 9051 registers' next states differ from the RTL: u_sym.g_gate0.u_gate.u_cell,
           u_sym.g_gate1.u_gate.u_cell
           fail macros: 4 of 460 macro inputs differ from the RTL: u_sym.u_mem/clk0, u_sym.u_mem/clk1,
           u_ffi_dl128.u_mem/clk1, u_coef.u_mem/clk1
           note: 3 registers of the final netlist have no partner: u_clk_rst.u_gate_derot.u_cell_copy1,
           u_clk_rst.u_gate_ffi_b.u_cell_copy1, u_clk_rst.u_gate_perbin.u_cell_copy2
   SIGNOFF FAIL demod_lane_compact (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6), in the release run
   FAIL  rtl          4 of 6 items passed, 4018 s
           fail registers: 3 of 9054 registers' next states differ from the RTL: u_spec.g_gate0.u_gate.u_cell,
           u_sym.g_gate0.u_gate.u_cell, u_sym.g_gate1.u_gate.u_cell
           fail macros: 8 of 460 macro inputs differ from the RTL: u_sym.u_mem/clk0, u_sym.u_mem/clk1,
           u_spec.u_mem/clk0, u_ffi_dl64.u_mem/clk0, u_ffi_dl64.u_mem/clk1 and 3 more
           note: 6 registers of the final netlist have no partner: u_clk_rst.u_gate_derot.u_cell_copy2, ...
   SIGNOFF FAIL demod_lane_85mhz (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7), in the release run
   PASS  frozen       10 of 10 items passed
   FAIL  rtl          4 of 6 items passed, 3965 s
           (the same three registers, eight macro inputs and six unpartnered copies as the grade's)
   SIGNOFF FAIL demod_lane_eco3 (not signed off): 30 passed; failed: rtl; not applicable: levels, faults, record


   make measure-respin: all 20 checks pass
   reset_assert: PASS (func) ... setup 1.780 ns, hold 1.325 ns, ss
   reset_assert: PASS (func) ... setup 6.265 ns, hold 0.737 ns, tt
   reset_assert: PASS (func) ... setup 7.803 ns, hold 0.496 ns, ff
   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3)
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check ran, since the clean checkout stood beside
the locked copy, and passed on every configuration.

The constraints as each sign-off read them (``timing/MODE/ss_100C_1v60/effective.sdc`` in its
folder): ECO 2 and the respin give all sixteen macro clock pins ``-setup 1.2`` in ``func`` and
``-setup 1.5`` in ``shift``, each beside ``-hold 0.15``; the compact derivative gives the same
pins ``-hold 0.15`` alone in both modes, as its locked configuration reads the design's SDC alone.

The seven final DEFs are those of releases 1.2 to 1.8 byte for byte (sha256 396c6c72...,
ab523c0c..., d657c6e4..., 0d03ee26..., b7ea9427..., 41c8f6f5..., 652ed251...), the respin's
picture equals ``runs/release-12.png`` byte for byte, and the views equal the committed ones
(rebuilt 8 of 8 on each configuration that has them). Each passing sign-off's ``--record``
wrote the same figures to ``runs/signoff.csv`` as before, and the file is unchanged. The
reset measurement's figures are those of ``runs/release-14.rst``, whose constraints gave the
macro pins the same figures.

The rtl check's failure on the compact derivative
-------------------------------------------------

Each failing sign-off was run again in the same checkout with the same command but a folder of
its own and without ``--record`` (``signoff run signoff/NAME.toml -j 4 --out
build/signoff/NAME_rerun``), so that its record check compared its figures with
``runs/signoff.csv`` instead of writing them:

.. code-block:: text

   demod_lane_compact, 10:26 to 11:42, beside the release run's grade and ECO 3 lanes
   PASS  lock         3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed, 4559 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS demod_lane_compact: 31 passed; not applicable: frozen, levels, faults

   demod_lane_eco3, 11:27 to 12:49, beside the release run's grade lane and the grade's rerun
   PASS  lock         2 of 2 items passed
   PASS  frozen       10 of 10 items passed
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed, 4647 s
   PASS  goals        12 of 12 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS demod_lane_eco3: 32 passed; not applicable: levels, faults

.. code-block:: text

   demod_lane_85mhz, 11:51 to 13:16, beside ECO 3's rerun
   PASS  lock         3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed, 4849 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS demod_lane_85mhz: 31 passed; not applicable: frozen, levels, faults

In every failing run the check left some of the copies that the tree step made of the lane's
clock gates (``u_clk_rst.u_gate_*.u_cell_copyN``) without a partner, and found the SRAM port gate
cells and macro clock pins behind them different from the RTL. The netlists, layouts and
configurations are those of the passing runs; the check reads no SDC. The same failure came on
ECO 3 in ``runs/release-14.rst``. Why the pairing changes from run to run was not found, and it
stays an open weakness of this evidence.

Setup into the macros
---------------------

``make -j 4 macro-setup-report`` in the working build of f44183b, whose seven layouts are this
run's byte for byte: the worst setup into any macro input at ss, in both modes on the design's
SDC followed by ``constraints/macro_clock_pins.sdc`` ("pins") and in ``func`` on the design's
SDC alone ("design"), each corner at its own extraction.

.. code-block:: text

   eco2     func.pins      worst setup into a macro input 5.993 ns (u_coef.u_mem)
   eco2     shift.pins     worst setup into a macro input 44.720 ns (u_sym.u_mem)
   eco2     func.design    worst setup into a macro input 7.193 ns (u_coef.u_mem)
   compact  func.pins      worst setup into a macro input 4.411 ns (u_coef.u_mem)
   compact  shift.pins     worst setup into a macro input 44.181 ns (u_coef.u_mem)
   compact  func.design    worst setup into a macro input 5.611 ns (u_coef.u_mem)
   85mhz    func.pins      worst setup into a macro input 3.567 ns (u_coef.u_mem)
   85mhz    shift.pins     worst setup into a macro input 44.134 ns (u_coef.u_mem)
   85mhz    func.design    worst setup into a macro input 4.767 ns (u_coef.u_mem)
   eco3     func.pins      worst setup into a macro input 3.567 ns (u_coef.u_mem)
   eco3     shift.pins     worst setup into a macro input 44.134 ns (u_coef.u_mem)
   eco3     func.design    worst setup into a macro input 4.767 ns (u_coef.u_mem)
   respin   func.pins      worst setup into a macro input 4.379 ns (u_coef.u_mem)
   respin   shift.pins     worst setup into a macro input 43.893 ns (u_coef.u_mem)
   respin   func.design    worst setup into a macro input 5.579 ns (u_coef.u_mem)

The "design" rows are what the compact derivative's, the grade's and ECO 3's sign-offs time at
these inputs; the "pins" rows are their figures with the setup uncertainty those sign-offs lack.

Base mutant check
-----------------

The base's mutant check (``signoff run signoff/demod_lane.toml --only mutants``, signoff 1.6d),
a ``tool:`` row of ``signoff/pending``, was run again in the working tree beside this run: 25 of
30 (83.3%) in 952 s, with the same five survivors undecided, so the row stays.

CI
--

``.ci/run`` on a clean clone of f44183b beside the locked copy, with an empty ``HOME``, at low
priority beside this run: all 36 parts passed in 1,319 s, the lock check passing in each part
that runs it.
