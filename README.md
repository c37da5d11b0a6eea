# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation.

![Routed layout, release run of e2daf7a](runs/release-02.png)

The lane is **not signed off**. The release run from a clean checkout of commit `e2daf7a`
(`make signoff JOBS=8`, which rebuilt the lane from the RTL to GDS, ran the sign-off command and
then the project's measurement scripts; figures below unless a row says otherwise) gave
`SIGNOFF FAIL` with 28 checks passed and two failed: `slack` (the soft outputs' hold in shift
at the fast corner) and `record` (no recorded figures yet). The open items are listed in
`signoff/pending` and below.

| Target | Requirement | Result | Status |
|---|---|---|---|
| clk_lane, clk_fec, pclk setup, func, with OCV | 12.5, 11.111, 40 ns, 3% uncertainty | worst +0.050 ns at ss, +2.13 tt, +3.01 ff | met |
| shift (scan_clk 20 MHz) setup | 50 ns | +18.97 ns at ss | met |
| hold, func, ss / tt / ff | no negative slack | +0.543 / +0.244 / +0.121 ns | met |
| hold, shift, ss / tt / ff | no negative slack | +0.563 / +0.244 / -0.141 ns (33 soft-output ports) | open |
| hold at tt (project script) | >= 0 | +0.245 ns | met |
| SRAM inputs' extra hold at tt and ff (estimate) | 0.1 ns beyond 50 ps | least 0.225 ns | met |
| hold buffers | under 8% of cell area | 1.68% | met |
| lane tree insertion / skew | 3.5 ns / 0.6 ns | 3.58 ns / 0.68 ns at ss (3.94 ns from scan_clk in shift) | open |
| clk_fec, pclk trees insertion / skew | 3.0 ns / 0.5 ns | 1.85, 2.30 ns / 0.09, 0.07 ns (shift 2.61, 2.53 ns) | met |
| outline and starting utilisation | 2:1, 45% | 1,585.6 x 3,160.6 um die; 44.4% from synthesis, 45.6% after scan | met |
| layers | signals met1-met4, grid met4-met5 | as required | met |
| static IR drop per rail (estimate) | 3% with 6 mW a macro | 0.05% (0.93 mV), fed over the block's supply pins | met |
| DRC, LVS, antennas, routing | clean | clean, 0 router violations, metal fill in | met |
| block interval (bench) | 512 cycles | 512 | met |
| last sample to first soft decision (bench) | 1,100 cycles | 1,089 at the port (worst over runs) | met |
| update lead (bench) | at least 1 cycle | 506 | met |
| cells | about 40,000 | 47,947 synthesised at IQ_W 9, the width nearest 40,000; 55,691 placed | noted |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.9% lines, 99.9% branches; 26 of 30, 18 of 20 | met |
| gate-level bench, equivalence, crossings | pass | gatesim, equiv, rtl and crossings pass | met |
| scan | 16 chains, every flop | 16 chains of 9,036 flops flush on the routed netlist | met |

Trial synthesis gave 47,880 standard cells at IQ_W 9, 50,298 at 10, 54,624 at 11 and 57,417
at 12 (`make synth IQ_W=N`, see `runs/synth-01.rst`). IQ_W 9 comes nearest 40,000 cells and is
still 20% over; the count is stated, and no function was cut or padded to move it.

Open items:

- The lane tree misses its limits by 0.08 ns of insertion and 0.08 ns of skew at ss (3.94 ns in
  shift). Three approaches were tried: the flow's tree builder (4.60 ns, 1.95 ns), the project's
  level-by-level trees with placed root multiplexers (about 4.0 to 4.5 ns in trials), and the
  same with rebalancing on extracted wires in the ECO (3.58 ns, 0.68 ns). The sinks lie about
  2 mm from the root with four fan-out stages beyond; closing it needs the engine logic kept
  nearer the lane root (`runs/route-02.rst`).
- The soft outputs miss their shift-mode hold at ff by 0.141 ns, because their budget counts from
  scan_clk's mean arrival, which the lane tree sets; see `signoff/pending`.
- A block whose data slot is held by FIFO backpressure or by CTRL.enable can exceed the 1,100
  cycle latency; this is inherent in backpressure and stated in the interface specification.
- No bench run crosses the last-beat hold window of the slot schedule; the unit benches cover it.
- The style of comments follows the architecture's convention (`//!` file headers, ruled
  sections), not the terser convention in the customer's style notes.

An earlier release run of `f4ac451` (the flow's own clock tree builder) is recorded in the
integration notes' history of this table: it failed only setup on four scan-input paths, which
the project's clock and repair scripts removed.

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
