include = ["signoff/demod_lane.limits.toml", "signoff/demod_lane.common.toml"]
design = "build/eco1/design.json"

# release 1.3: clock-gate enables tested by scan capture, as an ECO on the routed database of
# release 1.2 (make eco1-final)
[files]
synth = "build/demod_lane_eco1/synth/demod_lane.v"
def = "build/demod_lane_eco1/final/demod_lane.def"
gds = "build/demod_lane_eco1/final/demod_lane.gds"

[frozen]
start = "build/demod_lane/final/demod_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "rebuffer4823", "rebuffer4838", "rebuffer4843", "rebuffer4849", "rebuffer4871", "rebuffer4876",
  "rebuffer4877", "rebuffer4888", "rebuffer4906", "rebuffer4907", "rebuffer4909", "rebuffer4941",
  "rebuffer4943", "rebuffer4945", "rebuffer4947", "rebuffer4953", "rebuffer4954", "rebuffer4957",
  "rebuffer4967", "rebuffer4970", "rebuffer4972",
  "u_*.g_gate*.enable_observed$_DFF_P_", "eco1_observe_clkbuf_*",
  "eco1_macro_clkbuf_*", "u_sym.u_mem",
]
reason = "the word flops lose their data enable, so the 21 buffers that drove only those enables are removed, and each SRAM port gate gets an observation flop on the gate's existing output net; where that net runs over 150 um to the macro, the flop takes it through a clock buffer of its own, or, at u_sym's port 1, the macro's clock pin moves behind a new clock buffer beside the gate (so u_sym.u_mem is listed: its clock connection changes, its place does not), so that the flop's clock slew and the tree's insertion and skew stay within their limits; no other tree cell is added, moved or resized"

# release 1.1: workload power 10% below the 154.42 mW of release 1.0 (bf40235)
[[goal]]
figure = "power_mw"
max = 139.0

# the ECO's own targets: at most the seven observation flops with their clock buffers and one
# buffer or delay cell for each of the fourteen new scan hops are added, no cell of release 1.2
# moves, and no worst slack falls by more than 0.02 ns below release 1.2's (setup +0.299 ns, hold
# +0.128 ns). The worst paths of release 1.2 are not on any rerouted net, so they can change only
# through the coupling of rerouted neighbours, a few picoseconds.
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.279

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 17.803

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.108

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.108
