# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation.

![Routed layout of the release run of v1.0](runs/release-03.png)

The lane is **signed off**. The release run of v1.0 (`make signoff JOBS=8` on a clean
checkout, which rebuilt the lane from the RTL to GDS, ran the sign-off command with `--record`
and then the project's measurement scripts) gave `SIGNOFF PASS` with 30 checks passed (frozen,
levels, faults and record not applicable), and all nine measurement checks passed. The figures
below come from that run. Those that rest on the SRAMs' typical-only models are estimates.

| Target | Requirement | Result | Status |
|---|---|---|---|
| clk_lane, clk_fec, pclk setup, func, with OCV | 12.5, 11.111, 40 ns, 3% uncertainty | worst +0.518 ns at ss, +2.532 tt, +3.259 ff | met |
| shift (scan_clk 20 MHz) setup | 50 ns | +18.109 ns at ss | met |
| hold, func, ss / tt / ff | no negative slack | +0.581 / +0.248 / +0.124 ns | met |
| hold, shift, ss / tt / ff | no negative slack | +0.581 / +0.248 / +0.124 ns (outputs +0.345 ns at ff) | met |
| hold at tt (project script) | >= 0 | +0.255 ns | met |
| SRAM inputs' extra hold at tt and ff (estimate) | 0.1 ns beyond 50 ps | least 0.231 ns | met |
| hold buffers | under 8% of cell area | 1.52% | met |
| lane tree insertion / skew, func | 3.5 ns / 0.6 ns | 3.321 ns / 0.423 ns at ss | met |
| lane tree insertion / skew, shift | 3.5 ns / 0.6 ns | 3.424 ns / 0.423 ns at ss | met |
| clk_fec, pclk trees insertion / skew | 3.0 ns / 0.5 ns | 2.328, 2.270 ns / 0.046, 0.123 ns (shift 2.695, 2.495 ns) | met |
| outline and starting utilisation | 2:1, 45% | 1,585.62 x 3,160.64 um die, core aspect 2.0004; 45.51% | met |
| layers | signals met1-met4, grid met4-met5 | as required | met |
| static IR drop per rail (estimate) | 3% with 6 mW a macro | 0.052% (0.93 mV), fed over the block's supply pins | met |
| DRC, LVS, antennas, routing | clean | clean, metal fill in | met |
| block interval (bench) | 512 cycles | 512 | met |
| last sample to first soft decision (bench) | 1,100 cycles | 1,089 at the port (worst over runs) | met |
| update lead (bench) | at least 1 cycle | 506 | met |
| cells | about 40,000 | 47,584 synthesised at IQ_W 9, the width nearest 40,000 | noted |
| coverage, mutants | 90%; 85% and 70% | 99.9% lines, 99.9% branches; 26 of 30, 18 of 20 | met |
| gate-level bench, equivalence, crossings | pass | gatesim, equiv, rtl and crossings pass | met |
| scan | 16 chains, every flop | 16 chains of 9,036 flops flush on the routed netlist | met |
| power at tt, workload run (estimate) | none | 154.4 mW | noted |

Trial synthesis gave 47,880 standard cells at IQ_W 9, 50,298 at 10, 54,624 at 11 and 57,417
at 12 (`make synth IQ_W=N`, see `runs/synth-01.rst`). IQ_W 9 comes nearest 40,000 cells and is
still 20% over; the count is stated, and no function was cut or padded to move it.

The lane tree met its limits after the floorplan change recorded in `runs/cts-04.rst`: the
`clk_lane` pin stands level with the middle of the lane's logic, `scan_clk` enters beside it,
the return path has a logic band between the macro columns, and widely spread engine gates are
copied. The review of that change is in `doc/design_review.rst` (FR-1 to FR-5).

Known weaknesses:

- Four of the 30 mutants over all modules and two of the 20 in control logic survive. Two of
  them are proved equivalent by `tools/mutant_proofs.mk`; the other four stay listed misses in
  the test plan, with the reason each was not settled.
- A block whose data slot is held by FIFO backpressure or by CTRL.enable can exceed the 1,100
  cycle latency; this is inherent in backpressure and stated in the interface specification.
- The directed collision checks (`tb/collision_phases.svh`) run as phases of `coef_apb`,
  `mode_change` and `framing`; they joined the bench after v1.0, whose release run did not
  include them (sign-off bench, mutants and coverage pass with them: 26 of 30, 18 of 20, 100%).
- The sample and soft output registers lie up to 481 um and 436 um from their pins (review
  finding FR-5); their budgets are met with the margins above.

## RTL freeze

The RTL is frozen at commit `9e23db1`, after the first full sign-off and the release run had
run on it. From there an RTL change needs a reason from a sign-off report, a review finding or
a failing test, and CI also runs the coverage check.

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

It runs the model's tests (pytest), the unit benches, the sign-off command's lock, design, bench,
mutant and coverage checks, the flow through global placement with its early sign-off and floorplan
check, and the equivalence of the placed netlist to the RTL. `make signoff` rebuilds everything
from a clean checkout to GDS and runs the whole sign-off and the project's measurement scripts.

Tools the project needs on the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`, Verilator, OpenROAD and OpenROAD-flow-scripts, Yosys, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages it uses.

`build/` is where every result goes. It may be a link to a folder elsewhere; stages are redone
when the content of their inputs changes.
