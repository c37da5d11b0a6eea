# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation. Release 1.5 adds a compact derivative: the same
logic and pins on a die 2,268.48 um tall instead of 3,160.64 um, for a spine with a shorter lane
pitch. Release 1.6 adds an 85 MHz speed grade of the compact derivative (`clk_lane` at
11.764 ns, for a 680 MS/s ADC), synthesised and laid out afresh on the same outline and pins.
Release 1.7 (ECO 3) swaps the two symbol fields of every soft beat at the `m_data` pins of the
85 MHz grade, as a change in the metal layers alone on its routed database. Release 1.8, the
respin, carries release 1.7's function with the ID register's minor version 1, synthesised and
laid out afresh on a die 1,890.40 um tall, 83% of the grade's area. Its lane reset asserts at a
clock edge, so that the coefficients, which outlive `rst_n`, are never left with part of a
write.

![Routed layout of the respin, from the release run of v1.8 (0f13f97, make signoff; the run on 487ad72 drew it byte for byte the same)](runs/release-12.png)

## Targets and results

v1.4 (ECO 2 on v1.3's layout) is the 2:1 hand-off, v1.5 the compact derivative, v1.7 ECO 3 on
its 85 MHz grade (v1.6) and v1.8 the respin, all signed off; v1.6's full figures are in its
record ([runs/release-09.rst](runs/release-09.rst)), and v1.7's column gives them in parentheses
where they differ. v1.8's figures come from its release run (`make signoff JOBS=8` on a clean
checkout of `0f13f97`, [runs/release-12.rst](runs/release-12.rst)), which also signed off v1.4,
v1.5, v1.6 and v1.7 again with their final layouts rebuilt byte for byte, and a repeat of it on
`487ad72` gave the same layouts and figures ([runs/release-13.rst](runs/release-13.rst)), and so
did the runs on `f44183b` ([runs/release-15.rst](runs/release-15.rst)) and on `87c945c`
([runs/release-16.rst](runs/release-16.rst)), which signed all five off with the macros' clock
pins file in every configuration (v1.6 on a second run of its sign-off); v1.7's column is from
its own release run (`e07e02d`, [runs/release-10.rst](runs/release-10.rst)), v1.5's from
`46dd7d1` ([runs/release-08.rst](runs/release-08.rst)) and v1.4's from `abcee7d`
([runs/release-07.rst](runs/release-07.rst)). Timing is at each corner's own extraction, and
figures that rest on the SRAMs' typical-only models are estimates. Every release's sign-off, and
its hand-off SDC views and timing models, read `constraints/macro_clock_pins.sdc` after the
design's SDC, which gives the macros' clock pins a setup uncertainty (1.2 ns in `func`, 1.5 ns
in `shift`) beside their hold figure; synthesis and the layout flow read the design's SDC alone
(integration notes, SRAM models). The limits are v1.4's and
v1.5's; v1.6 to v1.8 have v1.5's with `clk_lane` at 11.764 ns, every port path cell within 150 um
of its pin and a power goal of 147.6 mW, v1.7 also no cell added, removed, resized or moved with
via3 to met5 held, and v1.8 a die of at most 3,000,000 um2. Every target is met but the cell
count, which is stated, and on v1.4 to v1.7 the coefficients' integrity through `rst_n`, which
v1.8 mends.

| Target | Limit | v1.4 (ECO 2, 2:1 hand-off) | v1.5 (compact derivative) | v1.7 (ECO 3 on the 85 MHz grade; v1.6 in parentheses) | v1.8 (respin) |
|---|---|---|---|---|---|
| sign-off, project measurements | `SIGNOFF PASS`, every check passes | `SIGNOFF PASS`, 30 checks; 16 of 16 pass | `SIGNOFF PASS`, 29 checks; 17 of 17 pass | `SIGNOFF PASS`, 30 checks (29); 17 of 17 pass | `SIGNOFF PASS`, 29 checks; 20 of 20 pass |
| die | v1.4: 2:1; v1.5: at most 3,600,000 um2, v1.8: 3,000,000 um2, at most 1,585.62 um wide, west edge the long edge | 1,585.62 x 3,160.64 um (5,011,570 um2), core aspect 2.0004 | 1,585.62 x 2,268.48 um (3,596,947 um2, 71.8%), core 1.434:1 | the compact derivative's | 1,585.62 x 1,890.40 um (2,997,456 um2, 83.3% of v1.7's), core 1.194:1 |
| utilisation: synthesised / after the scan swap / routed with taps | v1.4: 45% to start; v1.5 plan: 59 to 64%, v1.8: 74 to 77% after the scan swap | 43.9% / 45.56% / - | 61.3% / 62.93% / 65.43% | 61.3% / 62.93% / 65.85% | 73.6% / 75.55% / 78.48% |
| pin file | v1.5: release 1.4's | written at the floorplan | equal byte for byte (`make compact-pins`) | equal byte for byte (`make eco3-pins`) | equal byte for byte (`make respin-pins`) |
| port registers within 150 um of their pins (FR-5) | v1.5: all 66 | up to 903.4 um (`s_data[31]`) | at most 52.5 um (`s_data[17]`) | at most 96.0 um (59.4 um); every port path cell within 149.8 um (117.9 um) | at most 49.7 um (`s_data[28]`); every port path cell within 127.5 um |
| setup, func, ss / tt / ff (12.5, 11.111, 40 ns, 3% uncertainty, OCV) | no negative slack | +0.295 / +2.281 / +3.071 ns | +0.455 / +2.418 / +3.185 ns | +0.255 / +2.174 / +3.028 ns (+0.431 / +2.345 / +3.155) at 11.764 ns | +0.269 / +2.270 / +3.088 ns at 11.764 ns |
| setup uncertainty at the macros' clock pins, sign-off and hand-off SDC | `-setup` and `-hold` on each | both (pins file); worst setup into a macro at ss 5.993 ns | both (pins file); 4.411 ns | both (pins file); 3.567 ns (3.567) | both (pins file); 4.379 ns |
| setup, shift at ss (`scan_clk` 50 ns) | no negative slack | +17.819 ns | +18.027 ns | +17.824 ns | +18.045 ns |
| hold, both modes, ss / tt / ff | no negative slack | +0.562 / +0.249 / +0.128 ns | +0.482 (func), +0.563 (shift) / +0.243 / +0.128 ns | +0.544 (func), +0.522 (shift) / +0.235 / +0.118 ns (shift at ss +0.511) | +0.549 / +0.237 / +0.120 ns |
| hold at tt, project script | at least 0 | +0.249 ns | +0.243 ns | +0.235 ns | +0.237 ns |
| SRAM inputs' extra hold at tt / ff (estimate) | 0.1 ns beyond 50 ps | 0.349 / 0.228 ns | 0.353 / 0.231 ns | 0.335 / 0.218 ns | 0.337 / 0.220 ns |
| hold buffers | under 8% of cell area | 1.62% | 1.94% | 2.20% | 1.77% |
| lane tree insertion / skew, func, ss / tt / ff | 3.5 / 0.6 ns | 3.382 / 0.555, 1.902 / 0.331, 1.278 / 0.232 ns | 3.404 / 0.543, 1.878 / 0.287, 1.258 / 0.199 ns | 3.438 / 0.547, 1.935 / 0.365, 1.295 / 0.259 ns (3.433, 1.932, 1.294) | 3.283 / 0.530, 1.836 / 0.338, 1.243 / 0.287 ns |
| lane tree insertion / skew, shift, ss / tt / ff | 3.5 / 0.6 ns | 3.406 / 0.555, 1.919 / 0.331, 1.291 / 0.232 ns | 3.448 / 0.543, 1.905 / 0.287, 1.277 / 0.199 ns | 3.453 / 0.547, 1.947 / 0.365, 1.304 / 0.259 ns (3.454 at ss) | 3.369 / 0.530, 1.885 / 0.338, 1.278 / 0.287 ns |
| `clk_fec`, `pclk` trees at ss: insertion func / shift, skew | 3.0 / 0.5 ns | 2.312, 2.353 / 2.735, 2.695 ns, skew 0.042, 0.078 ns (tt, ff lower) | 2.275, 2.396 / 2.687, 2.741 ns, skew 0.014, 0.015 ns | 2.442, 2.401 / 2.840, 2.760 ns, skew 0.026, 0.013 ns (2.424 / 2.834 on `clk_fec`) | 2.425, 2.375 / 2.850, 2.787 ns, skew 0.062, 0.019 ns |
| clock pin slew at tt (sign-off) | 150 ps; v1.5: at least 10 ps under | 149.82 ps | 132.25 ps | 120.40 ps | 119.64 ps |
| static IR drop per rail (estimate) | 3% with 6 mW a macro | 0.045% (0.81 mV) | 0.072% (1.29 mV) | 0.048% (0.86 mV), 6.375 mW a macro | 0.08% (1.39 mV), 6.375 mW a macro |
| DRC, LVS, antennas, routing, layers | clean, signals met1-met4, grid met4-met5 | clean, metal fill in, layers as required | clean, layers as required | clean; only mcon to met3 changed from v1.6, via3 to met5 held (frozen check) | clean, layers as required |
| power at tt, workload run (estimate) | release goal: at most 139.0 mW; v1.6 to v1.8: 147.6 mW | 134.92 mW (v1.0: 154.42) | 133.08 mW | 143.27 mW | 141.46 mW (v1.7: 143.27 mW) |
| block interval (bench) | 512 cycles | 512 | 512 | 512 (at 11.764 ns) | 512 (at 11.764 ns) |
| last sample to first soft decision (bench) | 1,100 cycles | 1,089 at the port, worst over runs | 1,089 | 1,089 | 1,089 |
| update lead (bench) | at least 1 cycle | 506 | 506 | 506 | 506 |
| cells | about 40,000 | 47,349 synthesised at IQ_W 9, the width nearest 40,000 | 47,349 | 47,349 (v1.6's netlist with the port nets renamed) | 47,095 (the respin's own synthesis) |
| coverage | 90% lines and branches | 100%, 100% | same RTL as v1.4 | 100%, 100% | 100%, 100% |
| mutants | 85% of 30; 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%) | the sign-off's check passes | 26 of 30 (86.7%), 19 of 20 (95%) | 26 of 30 (86.7%), 19 of 20 (95%) |
| gate-level bench, equivalence, crossings | pass | gatesim, equiv, rtl and crossings pass | pass | pass | pass |
| equivalence to v1.0 (project's proof) | ports and macro pins unchanged | equal except at the seven gated macro clock pins | same RTL as v1.4 | not run (changed ports; v1.6: same RTL as v1.4) | not run (changed ports) |
| equivalence to v1.2 in func (project's proof) | ports and macro pins unchanged | equal at every port and macro pin | ECO 1's netlist, as v1.4 | not run (changed ports; v1.6: same RTL as v1.4) | not run (changed ports) |
| scan flush | 16 chains, every flop | 9,050 flops flush on the routed netlist | 9,050 flops | 9,050 flops | 9,050 flops |
| scan capture of every clock-gate enable (FR-8) | each enable stuck at 0 and at 1 detected | 180 of 180 faults (90 gate cells), 64 patterns | 176 of 176 (88 gate cells), 64 patterns | 178 of 178 (89 gate cells), 64 patterns | 176 of 176 (88 gate cells), 64 patterns |
| coefficients whole through `rst_n` (reset bench; project's reset measurement at ss, tt, ff) | a write presented to `u_coef` in the cycle in which `rst_n` falls lands whole | no: the lane reset clears port 0's controls at any time (integration notes, Known limitations) | no, as v1.4 | no, as v1.4 | the reset bench passes (it fails on v1.7's reset); the clear reaches `u_coef` with setup +1.780 ns at ss and hold at least +0.496 ns at ff |

## Releases

| Version | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| v1.0 | `bf40235` | first release, RTL frozen at `9e23db1` | `SIGNOFF PASS`, 30 checks; nine measurement checks pass; 154.42 mW | [runs/release-03.rst](runs/release-03.rst): `make signoff JOBS=8` on a clean checkout |
| v1.1 | `bf514d4` | power recovery: a clock gate for each of the soft FIFO's 64 words and for seven SRAM ports, the lane tree rebuilt around them; nothing changes at the ports | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending); nine measurement checks pass; 134.94 mW | [runs/release-04.rst](runs/release-04.rst): `make signoff JOBS=8` on a clean checkout; power by class in [runs/power-02.rst](runs/power-02.rst) |
| v1.2 | `20ee28a` | assertions of the gate, FIFO and reset rules in the RTL, the same netlist and layout as v1.1; testbench style; run records corrected | `SIGNOFF OPEN`: 29 checks pass, mutants open (pending, a `tool:` row); nine measurement checks pass; 134.94 mW | [runs/release-05.rst](runs/release-05.rst): `make signoff JOBS=8` on a clean checkout |
| v1.3 | `b5ec99a` | ECO on v1.2's routed database: clock-gate test enable from `scan_en`, FIFO words without their own enable, an observation flop on each SRAM port gate, so scan capture sees every gate's enable (FR-8) | ECO: `SIGNOFF PASS`, 30 checks, ten measurement checks pass; base rebuilt: `SIGNOFF OPEN` (mutants, a `tool:` row), nine pass; 134.92 mW. Restated 2026-12-24: **not signed off**, because with each corner's own extraction the lane tree's `shift` insertion is 3.535 ns at ss against 3.5 ns (the measurements above read the flow's typical SPEF) | [runs/release-06.rst](runs/release-06.rst): `make signoff JOBS=8` on a clean checkout; [integration notes](doc/integration.rst), Release 1.3 |
| v1.4 | `abcee7d` | ECO 2 on v1.3's routed database: the four scan trunk inverters resized in place, so that the lane tree meets 3.5 ns in `shift`; every project timing figure and timing model at its corner's own extraction | `SIGNOFF PASS`, 30 checks; all 16 measurement checks pass at each corner's own extraction; 134.92 mW | [runs/release-07.rst](runs/release-07.rst): `make signoff JOBS=8` on a clean checkout; [integration notes](doc/integration.rst), Release 1.4 |
| v1.5 | `46dd7d1` | the compact derivative: release 1.4's logic (ECO 1's netlist) and pin file laid out by the whole flow on a 1,585.62 x 2,268.48 um die (72% of v1.4's area), with the port registers beside their pins; v1.4 unchanged | compact derivative: `SIGNOFF PASS`, 29 checks; all 17 of its measurement checks pass; 133.08 mW. ECO 2 (v1.4): `SIGNOFF PASS`, its three final DEFs rebuilt to v1.4's | [runs/release-08.rst](runs/release-08.rst): `make signoff JOBS=8` on a clean checkout; [integration notes](doc/integration.rst), Compact derivative |
| v1.6 | `b11deff` | the 85 MHz speed grade of the compact derivative: `clk_lane` at 11.764 ns, ECO 1's RTL synthesised against its own SDC and laid out afresh on the compact outline and pins, every port path cell beside its pin; its bench with a patched collision planner | 85 MHz grade: `SIGNOFF PASS`, 29 checks; all 17 of its measurement checks pass; 143.27 mW. Compact derivative and ECO 2: `SIGNOFF PASS`, their four final DEFs rebuilt to v1.4's and v1.5's | [runs/release-09.rst](runs/release-09.rst): `make signoff JOBS=8` on a clean checkout; [integration notes](doc/integration.rst), 85 MHz speed grade |
| v1.7 | `e07e02d` | ECO 3 on v1.6's routed database: the soft beat's symbol fields swapped at `m_data` (bits [14:0] symbol 2k+1, [29:15] symbol 2k) by reconnecting the last cells of the 30 port paths and routing those 30 nets again on met1 to met3, every other net held; no cell added, removed, resized or moved, via3 to met5 and li1 unchanged | ECO 3: `SIGNOFF PASS`, 30 checks (frozen 10 of 10); all 17 of its measurement checks pass; soft output +0.255 ns at ss. The grade, the compact derivative and ECO 2: `SIGNOFF PASS`, their five final DEFs rebuilt to v1.4's to v1.6's | [runs/release-10.rst](runs/release-10.rst): `make signoff JOBS=8` on a clean checkout (87 min); [integration notes](doc/integration.rst), ECO 3 |
| v1.8 | `0f13f97` | the respin: v1.7's RTL with the ID register's minor version 1 (0x534E_0101) and the lane reset asserted at a `clk_lane` edge, synthesised afresh against the grade's SDC and laid out by the whole flow on a 1,585.62 x 1,890.40 um die (2,997,456 um2) with release 1.4's pin file; the lane tree's overloaded express inverter split, the routed tree trimmed again, the port path cells given the drive for their wires, the registers behind `u_coef` on a reset branch of their own, one SRAM input's buffer moved beside its pin for the antenna rule. First laid out at `7e74e34` ([runs/release-11.rst](runs/release-11.rst)) with v1.7's lane reset | respin: `SIGNOFF PASS`, 29 checks; all 20 of its measurement checks pass (the reset's assertion at `u_coef` among them); 141.46 mW. ECO 3, the grade, the compact derivative and ECO 2: `SIGNOFF PASS`, their six final DEFs rebuilt to v1.4's to v1.7's | [runs/release-12.rst](runs/release-12.rst): `make signoff JOBS=8` on a clean checkout (141 min, beside a CI run); repeated on `487ad72` with the same layouts and figures, [runs/release-13.rst](runs/release-13.rst); [integration notes](doc/integration.rst), Respin at 85 MHz |

The release run on `87c945c` ([runs/release-16.rst](runs/release-16.rst)) rebuilt the seven
layouts byte for byte and signed v1.4, v1.5, v1.7 and v1.8 off with every sign-off configuration
reading the design's SDC and then `constraints/macro_clock_pins.sdc`, and wrote each release's
hand-off SDC views from the same two files (the timing models are unchanged). v1.6's sign-off
failed there on the rtl check alone and got `SIGNOFF PASS` when run again in the same checkout.

v1.2 and v1.3 are not signed off, because at each corner's own extraction their lane tree misses
3.5 ns in `shift` at ss (3.507 and 3.535 ns). v1.0 and v1.1 stay buildable from their commits. Each release's
record (this README, its run record, the picture and `runs/signoff.csv`) was committed after its
run and changes no build input. The RTL history and each release's changes are in the
integration notes (Releases, Compact derivative).

## Open

- The base's mutant check (v1.2's RTL) catches 25 of 30 (83.3%, bar 85%), a `tool:` row of
  `signoff/pending`. Its reasons, and the other checks' gaps, are in the integration notes (Open items).
- v1.0 to v1.7 clear the lane domain as soon as `rst_n` falls, so a lane reset that meets a
  write to the coefficient memory can leave that bin torn; their hosts must seed the
  coefficients again after such a reset (integration notes, Known limitations). v1.8 asserts
  the lane reset at a clock edge.
- The lane tree keeps 0.094 ns of its `shift` insertion at ss on v1.4, 0.052 ns on v1.5,
  0.046 ns on v1.6 and 0.131 ns on v1.8, and v1.4's clock pin slew at tt is 0.18 ps under its
  limit (integration notes, Clocks and Known limitations).
- v1.5's port path cells stand up to 424.7 um from their pins (CR-6, closed on v1.6 only), and
  on v1.6 the logic behind `s_valid` and `m_ready` is not bounded (GR-4).
- Every release was synthesised and laid out on the design's SDC alone, whose macro clock pins
  have a hold figure alone, so the flow's repairs saw no setup uncertainty at the macro inputs;
  signed off with the pins file, v1.4 to v1.8 keep at least 3.567 ns of setup into a macro at ss
  (integration notes, Known limitations).
- On v1.5, v1.6 and v1.7 the sign-off's rtl check fails on some runs of an unchanged netlist: it
  leaves some of the copies that the tree step made of the lane's clock gates without a partner,
  so the gates behind them and their macro clock pins differ. It failed on v1.7 in one release
  run, on all three in the next and on v1.6 in the one after, and each passed when run again in
  the same checkout; the cause was not found ([runs/release-14.rst](runs/release-14.rst),
  [runs/release-15.rst](runs/release-15.rst), [runs/release-16.rst](runs/release-16.rst)).
- The cell count, v1.4's port registers up to 903.4 um from their pins, and a block held by
  backpressure beyond 1,100 cycles are known limitations (integration notes).
- On v1.5 and v1.6 a lower die (CR-5) and keeping each soft FIFO word's flops together (CR-3)
  were not tried. On v1.8 the soft FIFO lies beside `u_intake_buf`, south of its pins; a region
  that held it at the pins overflowed the global route (review finding RR-1,
  [runs/respin-01.rst](runs/respin-01.rst)).
- The project's equivalence proofs, as set up, passed v1.8's netlist against RTL copies with
  the ID constant changed and with `m_data[31]` inverted, so they are no evidence for such
  changes; the benches are (integration notes, Known limitations).
- On v1.7 the last cell of `m_data[12]`'s path stands 149.8 um from its pin against the port
  path rule's 150 um, the soft output keeps +0.255 ns of setup at ss (v1.6: +0.431 ns), and the
  ID register reads as v1.6's, so the beat order is known from the netlist alone (review findings
  E3R-2, E3R-4, E3R-6); v1.8 reads 0x534E_0101. The sign-off counts the redone met3 fill as a
  31st rerouted net.
- v1.6's bench is the locked bench with its collision planner and `pclk` generator patched
  (`85mhz/tests.patch`): at 11.764 ns no phase of a free-running `pclk` reaches two of its
  collisions in one block (integration notes, 85 MHz speed grade).

## Building and testing

The machine's `signoff` command is the sign-off, and only its `SIGNOFF PASS` signs the design off.
The synthesis, layout, four-state simulation and equivalence tools are named in [tools/README.rst](tools/README.rst).
Verilator, OpenROAD and its flow scripts, Yosys, Icarus Verilog, KLayout, Magic, Netgen, the
sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and Python 3 with NumPy and pytest
are needed too (`.ci/run` installs the Debian packages it uses). Every result goes to `build/`.

| Command | What it runs | Time |
|---|---|---|
| `make test` | CI on every landing: the model's tests, the unit benches, the project's mutant runs, the sign-off's lock, design, bench, coverage and mutant checks, and for the base, the compact derivative, the 85 MHz grade and the respin the flow through global placement with the floorplan check, early sign-off and equivalence, the grade's and the respin's own benches at their period, the respin's unit benches and its reset bench on v1.7's lane reset, which must fail, and ECO 3's bench and the equivalence of its patched RTL's synthesis; ends `SIGNOFF PARTIAL` with the base's mutants open | about 15 min on a clean clone, in eight lanes (861 s at 74fb11e) |
| `make signoff` | the base, ECOs 1 and 2, the compact derivative, the 85 MHz grade, ECO 3 and the respin from a clean checkout to GDS, each corner's extraction, the views and pictures, the sign-off of ECO 2, the compact derivative, the grade, ECO 3 and the respin (three at a time), and the project's measurements beside them; ends `SIGNOFF PASS` for all five | 141 min (v1.8's release run, beside a CI run; 105 min alone at `7e74e34`) |
| `make -j 4 eco3-compare`, `make -j 4 respin-classes`, `make respin-views-compare`, `make respin-reset-report`, `make -j 4 macro-setup-report` | ECO 3 against v1.6: slack by path class and by soft output bit, every other class within 0.02 ns; the respin's slack by path class and its timing models beside v1.7's, and its lane reset tree and reset branch; the worst setup into a macro input on v1.4 to v1.8 with and without `constraints/macro_clock_pins.sdc`; as reports | a few minutes each |
| `make -f tb/equiv_v10/Makefile`, and the same for `tb/equiv_eco1` and `tb/mutant_proofs` | the project's proofs, outside `make test` (every part of each command is listed in the integration notes, Builds and checks) | a few minutes, two minutes, up to 20 min a mutant |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the algorithm, the block schedule, every unit's numerics, clocks, modes, scan and floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, collisions, resets: what is seen at the ports |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline and pins, clocks, power, known limitations, open items, releases |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that show them closed |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and which runs each step |
