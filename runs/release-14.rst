release-14: releases 1.4 to 1.8 signed off again on the corrected sign-off constraints (f2f219e)
===============================================================================================

The sign-off constraints gave the sixteen macro clock pins a hold uncertainty alone
(``set_clock_uncertainty -hold 0.15``). A pin's uncertainty replaces its clock's at that pin for
both checks, so every setup check into a macro input was timed with no uncertainty. From 506dfa5
the constraints give those pins a setup figure as well, and from f2f219e that figure is the
largest of the mode's clocks, 1.2 ns (``pclk``'s) in ``func`` and 1.5 ns (``scan_clk``'s) in
``shift``, because the sign-off's sdc check judges a pin's figure against every clock of the
mode (integration notes, SRAM models). Synthesis, the flow and the ECOs read the former
constraints, kept as ``constraints/layout/``, so that every released layout rebuilds as it was
signed off.

``make signoff JOBS=8`` on a clean checkout of f2f219e (``build/`` empty) rebuilt the seven
layouts from the RTL to GDS, extracted them at ss, tt and ff, wrote the views and pictures and
ran the five sign-off configurations with ``--record`` beside the project's measurements, as
``runs/release-12.rst`` describes. It started at 03:04 and took 214 minutes (the layouts
and views 61, beside a CI run, the sign-off lanes 153, beside a second CI run at low priority),
and ended with exit 2: 19 of its 20 steps passed, and ECO 3's sign-off failed on the rtl check
alone; run again, it passed (below). A
first run on 506dfa5, whose macro pins took ``clk_lane``'s setup figure, was stopped in its
layout phase when CI's early sign-offs failed the sdc check on every configuration:

.. code-block:: text

   FAIL  sdc          24 of 25 items passed
           fail uncertainty/func: pclk setup: 0.375 ns (above 0 and at least 1.2)

The same check failed on the compact derivative's final layout (``--only sdc``), and passed on it
and on the respin's with the constraints of f2f219e (25 of 25, slack 48 of 48).

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   SIGNOFF PASS demod_lane_respin: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7)
   PASS  frozen       10 of 10 items passed
   FAIL  rtl          4 of 6 items passed, 4059 s
           fail registers: 3 of 9054 registers' next states differ from the RTL: u_spec.g_gate0.u_gate.u_cell,
           u_sym.g_gate0.u_gate.u_cell, u_sym.g_gate1.u_gate.u_cell
           fail macros: 8 of 460 macro inputs differ from the RTL: u_sym.u_mem/clk0, u_sym.u_mem/clk1,
           u_spec.u_mem/clk0, u_ffi_dl64.u_mem/clk0, u_ffi_dl64.u_mem/clk1 and 3 more
           note: 6 registers of the final netlist have no partner: u_clk_rst.u_gate_derot.u_cell_copy2, ...
   SIGNOFF FAIL demod_lane_eco3 (not signed off): 29 passed; failed: rtl; not applicable: lock, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6)
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-respin: all 20 checks pass
   reset_assert: PASS (func) ... setup 1.780 ns, hold 1.325 ns, ss
   reset_assert: PASS (func) ... setup 6.265 ns, hold 0.737 ns, tt
   reset_assert: PASS (func) ... setup 7.803 ns, hold 0.496 ns, ff
   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3); each resolved SDC
   equals the sign-off constraints, 34 uncertainty lines among them
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

(Excerpts; every other check passed.) ECO 3's failure is open. Its netlist, final DEF and views
are byte for byte those of its passing runs (``runs/release-12.rst``, ``runs/release-13.rst``),
and the rtl check reads no constraints, so the corrected SDC does not reach it. The unmatched
points are the clock pins of five macros and three SRAM port gates, behind the copies that the
tree step made of the lane's clock gates; the check paired those copies differently from its
passing runs. It ran 4,059 s into a lane beside the grade's sign-off and a CI run; why its
pairing changed was not found. ``make signoff-eco3`` was run again in the same checkout, alone,
from 06:40 to 07:48, and passed, with the rtl check at 7 of 7 items (against 4 of 6 in the failed
run) and the same figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  sdc          25 of 25 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed, 4002 s
   SIGNOFF PASS demod_lane_eco3: 30 passed; not applicable: lock, levels, faults, record

The failed run's verdict stands in this record as it came; that the check can pair the gate
copies differently on the same netlist is an open weakness of this evidence. The lock check found no locked copy beside the clean
checkout, so it was not applicable; ``make test`` runs it.

The seven final DEFs are those of releases 1.2 to 1.8 byte for byte (sha256 396c6c72...,
ab523c0c..., d657c6e4..., 0d03ee26..., b7ea9427..., 41c8f6f5..., 652ed251...), the respin's
picture equals ``runs/release-12.png`` byte for byte, and the views (LEF, pin files and the six
timing models of each) equal the committed ones: the timing models carry no uncertainty. Each
sign-off's ``--record`` wrote the same figures to ``runs/signoff.csv`` as before (ECO 3's run,
which failed, wrote none). Every sign-off figure is that of ``runs/release-12.rst``: setup +0.269 / +2.270 / +3.088 ns in
``func`` and +18.045 ns in ``shift`` at ss on the respin, and the other four configurations'
worst slacks as before.

Of the project's measurements only the reset measurement moves, at ``u_coef``'s macro pins,
whose setup now carries 1.2 ns: ``csb0`` at ss 2.211 ns (3.411 ns before); the worst pin at ss
stays the port gate's enable (+1.780 ns), and at tt and ff the worst setup is now ``csb0``'s,
+6.265 and +7.803 ns (+6.588 and +8.382 ns before). Hold is unchanged (at least +0.496 ns at ff).

Setup into the macros
---------------------

``make -j 4 macro-setup-report`` in the working build of f2f219e, whose seven layouts are this
run's: the worst setup into any macro input at ss, on the sign-off constraints in both modes and
on the layout flow's constraints in ``func``, each corner at its own extraction. The difference,
1.2 ns in ``func``, is the macro pins' setup uncertainty that synthesis and the flow did not see.

.. code-block:: text

   eco2     func.signoff   worst setup into a macro input 5.993 ns (u_coef.u_mem)
   eco2     shift.signoff  worst setup into a macro input 44.720 ns (u_sym.u_mem)
   eco2     func.layout    worst setup into a macro input 7.193 ns (u_coef.u_mem)
   compact  func.signoff   worst setup into a macro input 4.411 ns (u_coef.u_mem)
   compact  shift.signoff  worst setup into a macro input 44.181 ns (u_coef.u_mem)
   compact  func.layout    worst setup into a macro input 5.611 ns (u_coef.u_mem)
   85mhz    func.signoff   worst setup into a macro input 3.567 ns (u_coef.u_mem)
   85mhz    shift.signoff  worst setup into a macro input 44.134 ns (u_coef.u_mem)
   85mhz    func.layout    worst setup into a macro input 4.767 ns (u_coef.u_mem)
   eco3     func.signoff   worst setup into a macro input 3.567 ns (u_coef.u_mem)
   eco3     shift.signoff  worst setup into a macro input 44.134 ns (u_coef.u_mem)
   eco3     func.layout    worst setup into a macro input 4.767 ns (u_coef.u_mem)
   respin   func.signoff   worst setup into a macro input 4.379 ns (u_coef.u_mem)
   respin   shift.signoff  worst setup into a macro input 43.893 ns (u_coef.u_mem)
   respin   func.layout    worst setup into a macro input 5.579 ns (u_coef.u_mem)

The worst setup of every layout lies elsewhere (the soft output or a multiplier), so no
sign-off slack moved.

Layout constraints
------------------

With synthesis and the flow on the corrected constraints (506dfa5's) instead, the base's
synthesised netlist differed from release 1.2's (gatesyn maps by timing, and the macro inputs'
paths had changed), and so would every released layout. That build was stopped at the base's
global route; it is the reason the layout flow keeps its own copy.

Base mutant check
-----------------

The base's mutant check (``signoff run signoff/demod_lane.toml --only mutants``, signoff 1.6d),
a ``tool:`` row of ``signoff/pending``, was run again beside this run and CI: 25 of 30 (83.3%) in
984 s, with the same five survivors undecided, so the row stays.

CI
--

``.ci/run`` on a clean clone with an empty HOME: on 506dfa5 32 of 36 parts passed, the four early
sign-offs failing as above; on f2f219e all 36 passed in 1,653 s beside this run's layouts; on ef9cb35, the documents'
commit after it, all 36 passed in 2,075 s at low priority beside this run's sign-off lanes.
