# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation. Release 1.5 adds a compact derivative: the same
logic and pins on a die 2,268.48 um tall instead of 3,160.64 um, for a spine with a shorter lane
pitch.

![Routed layout of v1.4, ECO 2 on v1.3's layout, from the release run of v1.4 (abcee7d, make signoff)](runs/release-07.png)

## Releases

| Version | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| v1.0 | `bf40235` | first release, RTL frozen at `9e23db1` | `SIGNOFF PASS`, 30 checks; nine measurement checks pass; 154.42 mW | `runs/release-03.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.1 | `bf514d4` | power recovery: a clock gate for each of the soft FIFO's 64 words and for seven SRAM ports, the lane tree rebuilt around them; nothing changes at the ports | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending); nine measurement checks pass; 134.94 mW | `runs/release-04.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.2 | `20ee28a` | assertions of the gate, FIFO and reset rules in the RTL, the same netlist and layout as v1.1; testbench style; run records corrected | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending, a `tool:` row); nine measurement checks pass; 134.94 mW | `runs/release-05.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.3 | `b5ec99a` | ECO on v1.2's routed database: clock-gate test enable from `scan_en`, FIFO words without their own enable, an observation flop on each SRAM port gate, so scan capture sees every gate's enable (FR-8) | ECO: `SIGNOFF PASS`, 30 checks, ten measurement checks pass; base rebuilt: `SIGNOFF OPEN` (mutants, a `tool:` row), nine pass; 134.92 mW. Restated 2026-12-24: **not signed off**, because with each corner's own extraction the lane tree's `shift` insertion is 3.535 ns at ss against 3.5 ns (the measurements above read the flow's typical SPEF) | `runs/release-06.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.4 | `abcee7d` | ECO 2 on v1.3's routed database: the four scan trunk inverters resized in place, so that the lane tree meets 3.5 ns in `shift`; every project timing figure and timing model at its corner's own extraction | `SIGNOFF PASS`, 30 checks; all 16 measurement checks pass at each corner's own extraction; 134.92 mW | `runs/release-07.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.5 | `46dd7d1` | the compact derivative: release 1.4's logic (ECO 1's netlist) and pin file laid out by the whole flow on a 1,585.62 x 2,268.48 um die (72% of v1.4's area), with the port registers beside their pins; v1.4 unchanged | compact derivative: `SIGNOFF PASS`, 29 checks; all 17 of its measurement checks pass; 133.08 mW. ECO 2 (v1.4): `SIGNOFF PASS`, its three final DEFs rebuilt to v1.4's | `runs/release-08.rst`: `make signoff JOBS=8` on a clean checkout |

Releases are recorded by commit. v1.0 and v1.1 stay buildable from their commits; each release's
record (this README, its `runs/release-NN.rst`, the picture and `runs/signoff.csv`) was committed
after its run and changes no build input. After v1.3's run, the equivalence job against v1.2
(`tb/equiv_eco1/Makefile`) and a project row of the pending list were added. From v1.4,
`make signoff` runs ECO 2's sign-off configuration, and from v1.5 the compact derivative's too; the base's and ECO 1's were last run in
v1.3's release run, and both layouts now fail the project's clock report (Status).

## Release 1.5: compact derivative

The compact derivative is release 1.4's lane on a shorter die. It carries the netlist of ECO 1's
synthesis and release 1.4's pin file, and is laid out from that netlist by the whole flow in flow
variant `compact` (`make compact-final`, `flow/compact/`), with its own sign-off configuration
(`signoff/demod_lane_compact.toml`, on the locked limits `signoff/demod_lane_compact.limits.toml`)
and its own views (`views/compact/`). The macro rows, channels and west strip are release 1.4's,
and the empty band north of the logic is cut away. What the ECOs of releases 1.3 and 1.4 learned
is built in: the port gates' observation flops with clock buffers, and the scan trunk inverters
that ECO 2 resized. The sample and soft output registers stand beside their pins, which closes
review finding FR-5 for the derivative. The plan is in the specification (Floorplan, Compact
derivative), its review in `doc/design_review.rst` (CR-1 to CR-10), the eight layouts that led to
it in `runs/compact-01.rst`, and the release record in `runs/release-08.rst`. Release 1.4 stays
the 2:1 hand-off and stays buildable.

![Routed layout of the compact derivative, from the release run of v1.5 (46dd7d1, make signoff)](runs/release-08.png)

Figures from the release run of v1.5 (`make signoff JOBS=8` on a clean checkout of `46dd7d1`),
the sign-off's and the project's measurements at each corner's own extraction:

| Target | Requirement | v1.4 (2:1) | v1.5 compact derivative | Status |
|---|---|---|---|---|
| die area, width | at most 3,600,000 um2 and 1,585.62 um, west edge the long edge | 5,011,570 um2, 1,585.62 um | 3,596,947 um2 (71.8%), 1,585.62 um, core 1.434:1 | met |
| utilisation: synthesised / after the scan swap / routed with taps | the derivative's plan: 59 to 64% after the scan swap | 43.9% / 45.56% / - | 61.3% / 62.93% / 65.43% | met |
| pin file | release 1.4's | - | equal byte for byte (`make compact-pins`) | met |
| port registers within 150 um of their pins (FR-5) | 66 registers | up to 903.4 um (`s_data[31]`) | at most 52.5 um (`s_data[17]`) | met |
| lane tree insertion / skew at ss, func / shift | 3.5 / 0.6 ns | 3.382 / 3.406, 0.555 ns | 3.404 / 3.448, 0.543 ns | met, 0.052 ns to spare |
| lane tree at tt / ff (shift) | 3.5 / 0.6 ns | 1.919 / 0.331, 1.291 / 0.232 ns | 1.905 / 0.287, 1.277 / 0.199 ns | met |
| clk_fec, pclk trees at ss, shift | 3.0 / 0.5 ns | 2.735, 2.695 ns | 2.687, 2.741 ns; skew at most 0.015 ns | met |
| clock pin slew at tt (sign-off) | at least 10 ps under 150 ps | 149.82 ps | 132.25 ps | met |
| setup, func, ss / tt / ff | no negative slack | +0.295 / +2.281 / +3.071 ns | +0.455 / +2.418 / +3.185 ns | met |
| setup, shift at ss | no negative slack | +17.819 ns | +18.027 ns | met |
| hold, both modes, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | +0.482 (func), +0.563 (shift) / +0.243 / +0.128 ns | met |
| hold at tt, project script | at least 0 | +0.249 ns | +0.243 ns | met |
| SRAM inputs' extra hold at tt / ff (estimate) | 0.1 ns | 0.349 / 0.228 ns | 0.353 / 0.231 ns | met |
| hold buffers | under 8% of cell area | 1.62% | 1.94% | met |
| static IR drop per rail (estimate) | 3% | 0.045% | 0.072% (1.29 mV) | met |
| DRC, LVS, antennas, routing | clean | clean | clean | met |
| layers | signals met1-met4, grid met4-met5 | as required | as required | met |
| power at tt, workload (estimate) | at most 139.0 mW | 134.92 mW | 133.08 mW | met |
| scan flush / capture | 16 chains, every flop / every gate fault | 9,050 flops / 180 of 180 | 9,050 flops / 176 of 176 (88 gate cells) | met |

The derivative has 88 clock gate cells, two fewer than release 1.4, because the tree script copies
an engine gate by the count and spread of its sinks, and on the derivative's placement two gates
need one copy fewer (`u_gate_derot` and `u_gate_ffi_c` have two copies in v1.4's final DEF and one in the derivative's); the capture test finds every fault of the 88.

## Release 1.4

Release 1.4 puts every timing figure of the project's scripts, and every hand-off timing model,
on its corner's own extraction (the kit's maximum rules at ss, nominal at tt and minimum at ff,
with the kit's via resistances), as the sign-off extracts. `scripts/extract_corner.tcl` makes
it for each final layout, and it equals the sign-off's parasitics file for file
(`runs/parasitics-01.rst`). Read that way, v1.2 and v1.3 miss the lane tree's insertion in
`shift` at ss (3.507 and 3.535 ns against 3.5 ns). ECO 2 closes it on v1.3's routed database:
the two inverters beside the `scan_clk` pin that start the `clk_fec` and `pclk` scan trunks
loaded the pin with 77 of its 114 fF, and with the four trunk inverters resized in place
(`clkinv_16` to `clkinv_8` and `clkinv_4`) all three trees arrive earlier in `shift` (lane
0.129 ns, `pclk` 0.128, `clk_fec` 0.082), with no cell added or moved and every slack as in v1.3.
The layout script is `eco2/layout.tcl`, the configuration `signoff/demod_lane_eco2.toml`, the plan,
its review (ER-5 to ER-10) and the layout's figures `runs/eco2-01.rst`, and the record
`runs/release-07.rst`. The hand-off views in `views/` are ECO 2's.

![The strip by the scan_clk pin with the four resized scan trunk inverters and the nets on their pins highlighted (release run of release 1.4)](runs/release-07-close.png)


## Release 1.3

Release 1.3 closes review finding FR-8, that no scan test can see a clock gate's enable, as an ECO
on release 1.2's routed database (review table, FR-8 and ER-1 to ER-4). Every gate's test enable
becomes `scan_en`, the soft FIFO words lose their own write enable, and each SRAM port gate gets
an observation flop. The RTL change is `eco/rtl.patch` and the test change `eco/tests.patch`,
applied to a copy by `make eco1-final`; the layout change is `eco/layout.tcl` on release 1.2's
routed database; the sign-off configuration is `signoff/demod_lane_eco1.toml`, with a frozen
table against release 1.2 and the ECO's own goals. Its hand-off views were the ECO's (renewed at
`b5ec99a`).
The record is `runs/release-06.rst`; the arrangement of the observation flops' clocks is in
`runs/eco1-02.rst`.

![ECO cells at u_sym's port 1 gate: the gate, its observation flop and the macro's new clock buffer, highlighted (release run of release 1.3)](runs/release-06-close.png)

## Status

v1.5's compact derivative and v1.4 are **signed off**. The release run of v1.5 (`make signoff
JOBS=8` on a clean checkout of `46dd7d1`, `runs/release-08.rst`) rebuilt v1.2's layout, ECO 1
(v1.3) and ECO 2 on it to v1.4's files, and laid out the compact derivative. ECO 2's
configuration (`signoff/demod_lane_eco2.toml`, the 2:1 layout that is handed off) gave
`SIGNOFF PASS` with 30 checks, and the compact derivative's (`signoff/demod_lane_compact.toml`)
`SIGNOFF PASS` with 29 checks; all 16 of the project's measurement checks passed on ECO 2 and all
17 on the compact derivative, each timing script on its corner's own extraction. v1.2 and v1.3
are **not signed off**: in the same run the project's clock report failed on both, on the lane
tree's insertion in `shift` at ss alone, as `make measure-before` requires. The table below gives
ECO 2's figures (v1.4, the same in v1.4's release run and v1.5's); the compact derivative's are in
its section above. Figures that rest on the SRAMs' typical-only models are estimates.

| Target | Requirement | Result (v1.4) | Status |
|---|---|---|---|
| clk_lane, clk_fec, pclk setup, func, with OCV | 12.5, 11.111, 40 ns, 3% uncertainty | worst +0.295 ns at ss, +2.281 tt, +3.071 ff (v1.3 the same, v1.2: +0.299 at ss) | met |
| shift (scan_clk 20 MHz) setup | 50 ns | +17.819 ns at ss | met |
| hold, func, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | met |
| hold, shift, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | met |
| hold at tt (project script, nominal extraction) | >= 0 | +0.249 ns | met |
| SRAM inputs' extra hold at tt and ff (estimate) | 0.1 ns beyond 50 ps | least 0.228 ns at ff (0.349 at tt) | met |
| hold buffers | under 8% of cell area | 1.62% | met |
| lane tree insertion / skew, func, ss / tt / ff | 3.5 ns / 0.6 ns | 3.382 / 0.555, 1.902 / 0.331, 1.278 / 0.232 ns | met |
| lane tree insertion / skew, shift, ss / tt / ff | 3.5 ns / 0.6 ns | 3.406 / 0.555, 1.919 / 0.331, 1.291 / 0.232 ns (v1.3: 3.535 at ss, v1.2: 3.507) | met, 0.094 ns to spare |
| clk_fec, pclk trees insertion / skew, at ss | 3.0 ns / 0.5 ns | func 2.312, 2.353 ns; shift 2.735, 2.695 ns; skew 0.042, 0.078 ns (tt and ff lower) | met |
| outline and starting utilisation | 2:1, 45% | 1,585.62 x 3,160.64 um die, core aspect 2.0004; 45.56% | met |
| layers | signals met1-met4, grid met4-met5 | as required | met |
| static IR drop per rail (estimate) | 3% with 6 mW a macro | 0.045% (0.81 mV), fed over the block's supply pins | met |
| DRC, LVS, antennas, routing | clean | clean, metal fill in | met |
| block interval (bench) | 512 cycles | 512 | met |
| last sample to first soft decision (bench) | 1,100 cycles | 1,089 at the port (worst over runs) | met |
| update lead (bench) | at least 1 cycle | 506 | met |
| power at tt, workload run (estimate) | release goal: at most 139.0 mW | 134.92 mW (v1.0: 154.42) | met |
| cells | about 40,000 | 47,349 synthesised at IQ_W 9, the width nearest 40,000 (v1.2: 47,341) | noted |
| coverage | 90% lines and branches | 100%, 100% | met |
| mutants | 85% of 30; 70% of 20 in control logic | ECO 2 (and ECO 1, the same RTL): 26 of 30 (86.7%), 19 of 20 (95%); base (v1.2's RTL): 25 of 30 (83.3%), 18 of 20, with the project's runs of the survivors 28 of 30, 19 of 20 | ECO met; base **open** (pending, `tool:`) |
| gate-level bench, equivalence, crossings | pass | gatesim, equiv, rtl and crossings pass | met |
| equivalence to v1.0 (project's proof) | the ports and macro pins unchanged | equal except at the seven gated macro clock pins | met |
| equivalence of the ECO to v1.2 in func (project's proof) | the ports and macro pins unchanged | equal at every port and macro pin (`make -f tb/equiv_eco1/Makefile`, on the release run's netlist, after that run) | met |
| scan | 16 chains, every flop | 16 chains of 9,050 flops flush on the routed netlist | met |
| scan capture sees every clock-gate enable (FR-8) | each gate's enable stuck at 0 and at 1 detected | 180 of 180 faults of the 90 gate cells, 64 patterns (v1.2: none) | met |

Where the power went and what the gates saved, by class and unit, is in `runs/power-01.rst`
(v1.0) and `runs/power-02.rst` (v1.1): flip-flops 38.0 to 30.1 mW, SRAM macros 27.3 to 20.1,
clock tree 23.5 to 19.6, other logic 17.1 to 16.5, from OpenROAD's `report_power` with the
workload's activity. Every gate, its sinks and when it is open are in the specification's clock
structure section; the review of the gates is in `doc/design_review.rst` (FR-6 to FR-10), and
the tree's trials in `runs/cts-05.rst`.

Trial synthesis gave 47,880 standard cells at IQ_W 9, 50,298 at 10, 54,624 at 11 and 57,417
at 12 on v1.0 (`make synth IQ_W=N`, see `runs/synth-01.rst`); v1.1 synthesises to 47,341 at
IQ_W 9. IQ_W 9 comes nearest 40,000 cells and is still 18% over; the count is stated, and no
function was cut or padded to move it.

What is open, and known weaknesses:

- Mutants, base configuration (pending, a `tool:` row): on v1.2's RTL the sign-off's check
  catches 25 of 30 over all modules (83.3%, bar 85%) and 18 of 20 in control logic; on the ECO's
  patched RTL it catches 26 of 30 and 19 of 20 and passes, since mutant 8 is now caught and
  mutants 25 and 99 are set aside by the check's own analysis. On v1.2 all five survivors change
  no port by the test plan's analysis. The check replaces such a mutant by an equivalence proof,
  and on this design each proof stops undecided at its CPU limit of 17 to 20 s, which
  `patience = 10` did not raise; two new runs on 2026-12-24, the second after v1.4's release
  run, gave the same verdicts. The evidence for
  each: mutant 3 is proved equal by the project's own proof (`tb/mutant_proofs`); 1, 24, 25 and 26
  change no port by analysis, and the project's equivalence checker is undecided on them at 600
  s; 1, 24 and 25 are reported by the RTL's assertions in the project's own runs
  (`make mutant-bench` and, on the patched copy, `make eco1-mutant-bench`, both in `make test`).
  The sign-off's mutant runs leave assertions out by the check's own rule. Five attempts at the
  bar are described in the test plan (Verification, Mutants).
- The lane tree keeps 0.094 ns of its 3.5 ns insertion in `shift` at ss and 0.045 ns of its
  0.6 ns skew on ECO 2, and 0.052 ns and 0.057 ns on the compact derivative (each corner's own
  extraction). The derivative's margin comes from a trim of the tree on the routed database;
  the locked balance's delay cells come in steps of 0.2 ns and more, so the margin depends on
  the layout (`runs/compact-01.rst`). The `scan_clk` insertion assumes the
  constraints' `clkbuf_8` driver on the pin; a weaker driver on the chip delays all three trees in
  `shift` (integration notes).
- The sign-off's clock pin slew at tt is 149.82 ps on v1.4 at `u_soft_fifo.g_word[13]`'s word
  flops, 0.18 ps under its limit, as in v1.3 (132.25 ps on the compact derivative). The SRAM clock pins behind the port gates' long output
  wires see more (a probe with the tt Liberty put `u_spec.u_mem/clk1` at 0.25 to 0.29 ns); the
  sign-off's clocks check passes, and ECO 2 does not touch those nets (review finding ER-8).
- The reset rule of the port gates (`a_idle_in_reset`) is seen to fail on its mutant in the
  top-level run `reset_lane`, which drops `rst_n` while the intake reads its buffer (3 ns after
  edge D_5 + 2), and in the intake unit bench.
- The sign-off's rtl check (RTL against the synthesised netlist) passes with a note: 1,078 of
  27,699 compare points, in `u_carrier`'s accumulators among others, rest on 20,000 random
  cycles rather than a proof.
- The project's equivalence to v1.0 takes as golden v1.0's RTL with v1.1's soft FIFO, whose own
  proofs against v1.0's FIFO and its RTL carry that step (test plan, Equivalence to release 1.0).
  Glitches on clocks and resets are not looked for, and the gates' timing is the sign-off's.
- FR-8 is closed in v1.3: the capture test detects all 180 gate-enable faults on the ECO's
  netlist and none on v1.2's. The chip's capture patterns must model the gates' latches, since
  the gates act in capture (integration notes).
- A block whose data slot is held by FIFO backpressure or by CTRL.enable can exceed the 1,100
  cycle latency; this is inherent in backpressure and stated in the interface specification.
- On v1.4 the sample and soft output registers lie up to 903.4 um and 390.1 um from their pins
  by the project's script (`scripts/port_registers.tcl`; review finding FR-5 gave 481 and 436 um
  from a trial layout); their budgets are met. The compact derivative holds all 66 within
  52.5 um.
- The compact derivative keeps a band of 116 um between the logic's cap and the core's top,
  5.2% of its core (review finding CR-5); a die cut right above the cap, about 2,160 um tall,
  was not tried. Each soft FIFO word's flops spread over up to 470 um on its placement, and
  their clock leaves are split by place (CR-3); keeping each word's flops together was not tried.
- The timing models' clock-to-output arcs carry no derate (hand-off notes in
  `doc/integration.rst`).

## RTL freeze

The RTL was frozen at commit `9e23db1` for v1.0, after the first full sign-off and the release
run had run on it. The power recovery of v1.1 changed its logic for the clock gates alone, each commit
naming the power report lines that called for it, and nothing changed at the ports; the proof
against `9e23db1` is `make -f tb/equiv_v10/Makefile`. From v1.1 an RTL change again needs a
reason from a sign-off report, a review finding or a failing test, and CI also runs the coverage
check. v1.2 added assertions only, for the mutant check's survivors, and its netlist is the same
file as v1.1's. v1.3 leaves `rtl/` as v1.2's (CI's lock check fails on any edit) and brings its RTL change
as `eco/rtl.patch`, applied to a copy, for review finding FR-8. v1.4 changes no logic: ECO 2 is a
layout script on v1.3's routed database, and its netlist is ECO 1's but for four inverter sizes.
v1.5 changes no logic either: the compact derivative is laid out from ECO 1's netlist, and its
placed netlist is proved equal to ECO 1's RTL in CI.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the algorithm, the block schedule, every unit's numerics, clocks, modes, scan and floorplan |
| `doc/interface.rst` | ports, formats, registers, collisions, resets: what is seen at the ports |
| `doc/integration.rst` | hand-off views, outline and pins, clocks, power, known limitations |
| `doc/design_review.rst` | findings of the plan's reviews, their fixes and the runs that show them closed |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and which runs each step |

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs in five lanes side by side, each part with its log, exit status and time in `build/ci`,
and fails if any part fails (about 11 minutes on a clean clone). The parts are the model's tests
(pytest), the unit benches, the project's runs of the surviving mutants (`make mutant-bench`),
the sign-off command's lock, design, bench and coverage checks (`function-bench`) and its mutant
check (`function-mutants`), the patched RTL's lock, design and bench checks with its unit benches
and mutant runs (`eco1-function`, `eco1-unit`, `eco1-mutant-bench`), run once for ECO 1, ECO 2
and the compact derivative, whose own configurations get the lock and design checks
(`eco2-function`, `compact-function`), and for both the base and the compact derivative the flow
through global placement with its floorplan check and early sign-off and the equivalence of the
placed netlist to its RTL (`place`, `check-floorplan`, `early`, `eqcheck`; `compact-place`,
`compact-check-floorplan`, `compact-pins`, `compact-early`, `compact-eqcheck`). `make signoff`
rebuilds everything from a clean checkout to GDS, makes both ECOs and the compact derivative,
extracts each final layout at ss, tt and ff (`build/parasitics`), writes the views and pictures
from ECO 2 and from the compact derivative, runs both sign-off configurations with `--record`, the
project's measurement scripts on ECO 2 (`make measure-eco2`), then on v1.2 and v1.3, which must
fail on the lane tree's `shift` insertion at ss alone (`make measure-before`), the capture test on
v1.2's netlist (`make capture-before`), the measurements on the compact derivative
(`make measure-compact`), its views check and its pin file comparison. `make measure-bad`,
`make measure-eco1-bad` and `make measure-compact-bad` run each measurement on its planted bad
input. The base's mutant check is on the pending list (`signoff/pending`), so the mutant part of
`make test` ends `SIGNOFF PARTIAL` with the mutants open, and `make signoff` ends `SIGNOFF PASS` for ECO 2 and for the
compact derivative; each fails on any other failed check.

Three proofs run on their own, outside `make test`: `make -f tb/equiv_v10/Makefile` (the netlist
against v1.0's RTL, a few minutes), `make -f tb/equiv_eco1/Makefile` (the ECO's netlist against
v1.2's RTL, two minutes with its control, once the ECO is synthesised) and `make -f tb/mutant_proofs/Makefile` (the surviving
mutants; `open` tries the unsettled ones again, up to 20 minutes each).

Tools the project needs on the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`, Verilator, OpenROAD and OpenROAD-flow-scripts, Yosys, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages it uses.

`build/` is where every result goes. It may be a link to a folder elsewhere; stages are redone
when the content of their inputs changes.
