# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation.

![Routed layout of v1.3, the ECO on v1.2's layout, from the release run of v1.3 (b5ec99a, make signoff)](runs/release-06.png)

## Releases

| Version | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| v1.0 | `bf40235` | first release, RTL frozen at `9e23db1` | `SIGNOFF PASS`, 30 checks; nine measurement checks pass; 154.42 mW | `runs/release-03.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.1 | `bf514d4` | power recovery: a clock gate for each of the soft FIFO's 64 words and for seven SRAM ports, the lane tree rebuilt around them; nothing changes at the ports | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending); nine measurement checks pass; 134.94 mW | `runs/release-04.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.2 | `20ee28a` | assertions of the gate, FIFO and reset rules in the RTL, the same netlist and layout as v1.1; testbench style; run records corrected | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending, a `tool:` row); nine measurement checks pass; 134.94 mW | `runs/release-05.rst`: `make signoff JOBS=8` on a clean checkout |
| v1.3 | `b5ec99a` | ECO on v1.2's routed database: clock-gate test enable from `scan_en`, FIFO words without their own enable, an observation flop on each SRAM port gate, so scan capture sees every gate's enable (FR-8) | ECO: `SIGNOFF PASS`, 30 checks, ten measurement checks pass; base rebuilt: `SIGNOFF OPEN` (mutants, a `tool:` row), nine pass; 134.92 mW. Restated 2026-12-24: **not signed off**, because with each corner's own extraction the lane tree's `shift` insertion is 3.535 ns at ss against 3.5 ns (the measurements above read the flow's typical SPEF) | `runs/release-06.rst`: `make signoff JOBS=8` on a clean checkout |

Releases are recorded by commit. v1.0 and v1.1 stay buildable from their commits; each release's
record (this README, its `runs/release-NN.rst`, the picture and `runs/signoff.csv`) was committed
after its run and changes no build input. After v1.3's run, the equivalence job against v1.2
(`tb/equiv_eco1/Makefile`) and a project row of the pending list were added.

## Release 1.3

Release 1.3 closes review finding FR-8, that no scan test can see a clock gate's enable, as an ECO
on release 1.2's routed database (review table, FR-8 and ER-1 to ER-4). Every gate's test enable
becomes `scan_en`, the soft FIFO words lose their own write enable, and each SRAM port gate gets
an observation flop. The RTL change is `eco/rtl.patch` and the test change `eco/tests.patch`,
applied to a copy by `make eco1-final`; the layout change is `eco/layout.tcl` on release 1.2's
routed database; the sign-off configuration is `signoff/demod_lane_eco1.toml`, with a frozen
table against release 1.2 and the ECO's own goals. The hand-off views in `views/` are the ECO's.
The record is `runs/release-06.rst`; the arrangement of the observation flops' clocks is in
`runs/eco1-02.rst`.

![ECO cells at u_sym's port 1 gate: the gate, its observation flop and the macro's new clock buffer, highlighted (release run of release 1.3)](runs/release-06-close.png)

## Status

v1.3 is **not signed off**. Its ECO configuration (`signoff/demod_lane_eco1.toml`, the layout
that is handed off) gave `SIGNOFF PASS` with 30 checks in its release run (`make signoff JOBS=8`
on a clean checkout of `b5ec99a`), and its base (`signoff/demod_lane.toml`, v1.2's layout)
`SIGNOFF OPEN` with the mutant check on the pending list. The project's own scripts must pass
as well, and one does not once it reads each corner's own parasitics: the lane tree's insertion
in `shift` is 3.535 ns at ss with the kit's maximum rules (v1.2: 3.507 ns), against 3.5 ns. The
release run's measurements passed because they read the flow's single typical SPEF at every
corner, which gives 3.439 ns. Figures below are the ECO's from that run, with the corner
extraction's where it differs; those that rest on the SRAMs' typical-only models are estimates.

| Target | Requirement | Result (v1.2) | Status |
|---|---|---|---|
| clk_lane, clk_fec, pclk setup, func, with OCV | 12.5, 11.111, 40 ns, 3% uncertainty | worst +0.295 ns at ss, +2.281 tt, +3.071 ff (v1.2: +0.299 at ss) | met |
| shift (scan_clk 20 MHz) setup | 50 ns | +17.819 ns at ss | met |
| hold, func, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | met |
| hold, shift, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | met |
| hold at tt (project script) | >= 0 | +0.252 ns | met |
| SRAM inputs' extra hold at tt and ff (estimate) | 0.1 ns beyond 50 ps | least 0.235 ns | met |
| hold buffers | under 8% of cell area | 1.62% | met |
| lane tree insertion / skew, func | 3.5 ns / 0.6 ns | 3.277 ns / 0.525 ns at ss (flow SPEF); 3.384 / 0.555 with the sign-off's parasitics | met |
| lane tree insertion / skew, shift | 3.5 ns / 0.6 ns | 3.439 ns / 0.525 ns at ss (flow SPEF); 3.535 ns with the sign-off's parasitics (v1.2: 3.507) | **open** (pending, with the sign-off's parasitics) |
| clk_fec, pclk trees insertion / skew | 3.0 ns / 0.5 ns | 2.290, 2.270 ns / 0.045, 0.092 ns (shift 2.784, 2.734 ns) | met |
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
| mutants | 85% of 30; 70% of 20 in control logic | ECO: 26 of 30 (86.7%), 19 of 20 (95%); base (v1.2's RTL): 25 of 30 (83.3%), 18 of 20, with the project's runs of the survivors 28 of 30, 19 of 20 | ECO met; base **open** (pending, `tool:`) |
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
  `patience = 10` did not raise; a new run on 2026-12-24 gave the same verdicts. The evidence for
  each: mutant 3 is proved equal by the project's own proof (`tb/mutant_proofs`); 1, 24, 25 and 26
  change no port by analysis, and the project's equivalence checker is undecided on them at 600
  s; 1, 24 and 25 are reported by the RTL's assertions in the project's own runs
  (`make mutant-bench` and, on the patched copy, `make eco1-mutant-bench`, both in `make test`).
  The sign-off's mutant runs leave assertions out by the check's own rule. Five attempts at the
  bar are described in the test plan (Verification, Mutants).
- Lane tree insertion in `shift` with the sign-off's parasitics (pending, a project row): the
  project's clock report reads the flow's one final SPEF (the platform's typical rules) at every
  corner and gives 3.439 ns at ss (v1.2: 3.381). With the sign-off's own per-corner extraction
  (maximum rules at ss) it is 3.535 ns on the ECO and 3.507 ns on v1.2, against 3.5 ns; `func`
  stays within (3.384 ns, skew 0.555 ns). A clock buffer that took the `clk_fec` and `pclk` scan
  trunks off the `scan_clk` pin brought it to 3.309 ns but cut hold in `shift` at ff from +0.128
  to +0.067 ns on lane-to-`clk_fec` paths, under the ECO's goal, and was not kept
  (`runs/eco1-02.rst`). The project's other scripts (tt hold, SRAM margin) also read that one
  SPEF at every corner.
- The reset rule of the port gates (`a_idle_in_reset`) is seen to fail on its mutant in the
  top-level run `reset_lane`, which drops `rst_n` while the intake reads its buffer (3 ns after
  edge D_5 + 2), and in the intake unit bench.
- The sign-off's rtl check (RTL against the synthesised netlist) passes with a note: 1,065 of
  27,699 compare points, in `u_carrier`'s accumulators among others, rest on 20,000 random
  cycles rather than a proof.
- The project's equivalence to v1.0 takes as golden v1.0's RTL with v1.1's soft FIFO, whose own
  proofs against v1.0's FIFO and its RTL carry that step (test plan, Equivalence to release 1.0).
  Glitches on clocks and resets are not looked for, and the gates' timing is the sign-off's.
- FR-8 is closed in v1.3: the capture test detects all 180 gate-enable faults on the ECO's
  netlist and none on v1.2's. The chip's capture patterns must model the gates' latches, since
  the gates act in capture (integration notes).
- The ECO's shift insertion margin by the project's measurement is 0.061 ns (3.439 against 3.5
  ns), set by `u_sym`'s port 0 observation flop behind its own clock buffer.
- A block whose data slot is held by FIFO backpressure or by CTRL.enable can exceed the 1,100
  cycle latency; this is inherent in backpressure and stated in the interface specification.
- The sample and soft output registers lie up to 481 um and 436 um from their pins (review
  finding FR-5); their budgets are met with the margins above.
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
as `eco/rtl.patch`, applied to a copy, for review finding FR-8.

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

It runs the model's tests (pytest), the unit benches, the project's runs of the surviving mutants
(`make mutant-bench`), the sign-off command's lock, design, bench, mutant and coverage checks, the
ECO's lock, design and bench checks on the patched copy with its unit benches and mutant runs
(`eco1-function`, `eco1-unit`, `eco1-mutant-bench`), the flow through global placement with its
early sign-off and floorplan check, and the equivalence of the placed netlist to the RTL.
`make signoff` rebuilds everything from a clean checkout to GDS, makes the ECO, writes the views
and pictures, and runs both sign-off configurations and the project's measurement scripts on
each, with the capture test on v1.2's netlist (`make capture-before`).
The base's mutant check is on the pending list (`signoff/pending`), so the sign-off step of
`make test` ends `SIGNOFF PARTIAL` with the mutants open, and `make signoff` ends `SIGNOFF OPEN`
for the base and `SIGNOFF PASS` for the ECO; either fails on any other failed check.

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
