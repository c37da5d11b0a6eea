release-16: releases 1.4 to 1.8 signed off with the macros' clock pins file in every configuration, the views written from it (87c945c)
=======================================================================================================================================

From 87c945c every sign-off configuration reads the design's SDC (``constraints/demod_lane.sdc``,
or ``constraints/demod_lane_85mhz.sdc`` for releases 1.6 to 1.8) followed by
``constraints/macro_clock_pins.sdc`` in both modes: the compact derivative's (release 1.5,
through ``signoff/demod_lane.common.toml``), the grade's (1.6) and ECO 3's (1.7) as well as
ECO 2's (1.4) and the respin's (1.8). Before, the sign-offs of releases 1.5 to 1.7 read the
design's SDC alone, which gives the sixteen macro clock pins ``-hold 0.15`` and no setup figure,
so every setup check into a macro input was signed off there with no uncertainty. Each release's
hand-off SDC views and timing models are now written from the same two files (``VIEW_SDC``), and
the views check compares each written SDC with the files that the release's sign-off
configuration lists for the mode. Synthesis, the flow and the ECOs read the design's SDC alone,
as before.

The views check before and after
--------------------------------

The check's new reference was committed first (af2c540) and run on the working build, whose
views were still written from the design's SDC alone: ``make check-views``,
``check-views-compact``, ``check-views-85mhz``, ``check-views-eco3`` and ``check-views-respin``
each failed with 96 faults, every one a missing setup figure on a macro clock pin (16 pins, two
modes, three corners), and everything else passed:

.. code-block:: text

   FAIL demod_lane.func.ss.sdc: uncertainty setup pin:u_coef.u_mem/clk0: sign-off 1.2, view None
   ...
   FAIL demod_lane.shift.ff.sdc: uncertainty setup pin:u_sym.u_mem/clk1: sign-off 1.5, view None
   sdc func ss: 942 of 958 constraints equal (...)
   sdc shift ss: 960 of 976 constraints equal (...)
   check_views: FAIL 96 faults

With the views written from both files (87c945c) all five passed on the working build, with
958 of 958 constraints equal in ``func`` and 976 of 976 in ``shift`` at each corner. The 30
timing models rebuilt byte for byte equal to the committed ones, so none was committed again:
no port path starts or ends at a macro clock pin.

The release run
---------------

``make signoff JOBS=8`` on a clean checkout of 87c945c (``build/`` empty), cloned beside the
specification's locked copy so that the lock check ran, rebuilt the seven layouts from the RTL to
GDS, extracted them at ss, tt and ff, wrote the views and pictures and ran the five sign-off
configurations with ``--record`` beside the project's measurements, as ``runs/release-12.rst``
describes. It started at 14:29, beside a CI run from 14:33 for 21 minutes, the base's mutant
check from 14:58 for 14 minutes and the macro setup report (below), and ended at 17:42 after
193 minutes with exit 2: 19 of its 20 steps passed, and the grade's sign-off failed on the rtl
check alone. It was run again in the same checkout (below).

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS demod_lane_respin: 30 passed; not applicable: frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS demod_lane_eco2: 31 passed; not applicable: levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed, 3929 s
   SIGNOFF PASS demod_lane_compact: 30 passed; not applicable: frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7)
   PASS  lock         2 of 2 items passed
   PASS  frozen       10 of 10 items passed
   PASS  slack        48 of 48 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed, 4022 s
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS demod_lane_eco3: 31 passed; not applicable: levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6), in the release run
   PASS  lock         3 of 3 items passed
   PASS  sdc          25 of 25 items passed, 3629 s
   FAIL  rtl          4 of 6 items passed, 4039 s
           fail registers: 3 of 9054 registers' next states differ from the RTL: u_spec.g_gate0.u_gate.u_cell,
           u_sym.g_gate0.u_gate.u_cell, u_sym.g_gate1.u_gate.u_cell
           fail macros: 8 of 460 macro inputs differ from the RTL: u_sym.u_mem/clk0, u_sym.u_mem/clk1,
           u_spec.u_mem/clk0, u_ffi_dl64.u_mem/clk0, u_ffi_dl64.u_mem/clk1 and 3 more
           note: 6 registers of the final netlist have no partner: u_clk_rst.u_gate_derot.u_cell_copy2,
           u_clk_rst.u_gate_ffi_b.u_cell_copy1, u_clk_rst.u_gate_ffi_c.u_cell_copy1, ... and 1 more
   SIGNOFF FAIL demod_lane_85mhz (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

   make measure-respin: all 20 checks pass
   reset_assert: PASS (func) ... setup 1.780 ns, hold 1.325 ns, ss
   reset_assert: PASS (func) ... setup 6.265 ns, hold 0.737 ns, tt
   reset_assert: PASS (func) ... setup 7.803 ns, hold 0.496 ns, ff
   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3), each with
     sdc func ss: 958 of 958 constraints equal; sdc shift ss: 976 of 976 constraints equal
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) The lock check ran and passed on every configuration.

The constraints as each sign-off read them (``timing/MODE/ss_100C_1v60/effective.sdc`` in its
folder): all five configurations give all sixteen macro clock pins ``-setup 1.2`` in ``func`` and
``-setup 1.5`` in ``shift``, each beside ``-hold 0.15``.

The seven final DEFs are those of releases 1.2 to 1.8 byte for byte (sha256 396c6c72...,
ab523c0c..., d657c6e4..., 0d03ee26..., b7ea9427..., 41c8f6f5..., 652ed251...), the respin's
picture equals ``runs/release-12.png`` byte for byte, and the committed views equal the rebuilt
ones (rebuilt 8 of 8 on each configuration that has them). Each passing sign-off's ``--record``
wrote the same figures to ``runs/signoff.csv`` as before, and the file is unchanged: no main
figure of the record is a setup check into a macro.

The grade's rtl check
---------------------

The grade's sign-off was run again in the same checkout with the same command but a folder of
its own, eight threads and no ``--record`` (``signoff run signoff/demod_lane_85mhz.toml -j 8 --out
build/signoff/demod_lane_85mhz_rerun``), so that its record check compared its figures with
``runs/signoff.csv`` instead of writing them:

.. code-block:: text

   demod_lane_85mhz, 17:42 to 18:36, beside a CI run for its first 23 minutes
   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed, 2900 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS demod_lane_85mhz: 31 passed; not applicable: frozen, levels, faults

The failure is the one of ``runs/release-14.rst`` and ``runs/release-15.rst``: the check left some
of the tree step's copies of the lane's clock gates (``u_clk_rst.u_gate_*.u_cell_copyN``)
without a partner, and found the SRAM port gate cells and macro clock pins behind them different
from the RTL, on the netlist, layout and configuration of the passing run. The check reads no
SDC. Why the pairing changes from run to run was not found; it stays an open weakness of this
evidence.

Setup into the macros
---------------------

``make -j 2 macro-setup-report`` in the working build of eaa3763, whose seven layouts are this
run's byte for byte, gave the figures of ``runs/release-15.rst`` to the picosecond. With the
pins file, as every sign-off now reads it, the worst setup into a macro input at ss is:

.. code-block:: text

   eco2     func.pins      worst setup into a macro input 5.993 ns (u_coef.u_mem)
   eco2     shift.pins     worst setup into a macro input 44.720 ns (u_sym.u_mem)
   compact  func.pins      worst setup into a macro input 4.411 ns (u_coef.u_mem)
   compact  shift.pins     worst setup into a macro input 44.181 ns (u_coef.u_mem)
   85mhz    func.pins      worst setup into a macro input 3.567 ns (u_coef.u_mem)
   85mhz    shift.pins     worst setup into a macro input 44.134 ns (u_coef.u_mem)
   eco3     func.pins      worst setup into a macro input 3.567 ns (u_coef.u_mem)
   eco3     shift.pins     worst setup into a macro input 44.134 ns (u_coef.u_mem)
   respin   func.pins      worst setup into a macro input 4.379 ns (u_coef.u_mem)
   respin   shift.pins     worst setup into a macro input 43.893 ns (u_coef.u_mem)

On the design's SDC alone, as synthesis and the flow read it, each ``func`` figure is 1.2 ns
larger (7.193, 5.611, 4.767, 4.767 and 5.579 ns).

Base mutant check
-----------------

The base's mutant check (``signoff run signoff/demod_lane.toml --only mutants``, signoff 1.6d),
a ``tool:`` row of ``signoff/pending``, was run again in the working tree beside this run: 25 of
30 (83.3%) in 845 s, with the same five survivors undecided, so the row stays.

CI
--

``.ci/run`` on a clean clone of 87c945c beside the locked copy, with an empty ``HOME``, beside
this run: all 36 parts passed in 1,286 s, the lock check passing in each part that runs it.
