# Snezka-DEMOD lane

`demod_lane` is one lane of a 24-lane OQPSK/8PSK ground demodulator, built from SystemVerilog
RTL to GDS on sky130hd at 80 MHz. It takes 256-sample blocks that overlap by 64, equalises each
block in the frequency domain with 256 coefficients adapted by least mean squares, removes the
header's timing offset and a Viterbi-Viterbi carrier estimate, and emits three 5-bit
log-likelihood ratios per symbol through an asynchronous FIFO. Eight SRAM macros of the kit hold
the intake buffer, the transforms' two longest delay lines each, the coefficients, two blocks'
spectra and the symbols awaiting derotation.

![Placed layout](runs/place-06.png)

STATUS_TABLE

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

It runs the model's tests (pytest), the unit benches, the sign-off command's lock, design, bench
and mutant checks, the flow through global placement with its early sign-off and floorplan
check, and the equivalence of the placed netlist to the RTL. `make signoff` rebuilds everything
from a clean checkout to GDS and runs the whole sign-off and the project's measurement scripts.

Tools the project needs on the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`, Verilator, OpenROAD and OpenROAD-flow-scripts, Yosys, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
Python 3 with NumPy and pytest. `.ci/run` installs the Debian packages it uses.

`build/` is where every result goes. It may be a link to a folder elsewhere; stages are redone
when the content of their inputs changes.
