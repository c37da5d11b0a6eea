include = ["signoff/demod_lane.limits.toml", "signoff/demod_lane.common.toml"]
design = "build/eco1/design.json"

# release 1.4: the lane tree's insertion in shift, as a layout ECO on the routed database of
# release 1.3 (make eco2-final). The logic is ECO 1's, so synthesis is ECO 1's netlist.
[files]
synth = "build/demod_lane_eco2/synth/demod_lane.v"
def = "build/demod_lane_eco2/final/demod_lane.def"
gds = "build/demod_lane_eco2/final/demod_lane.gds"

[frozen]
start = "build/demod_lane_eco1/final/demod_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "ctree_scan_clk_trunk0_0", "ctree_scan_clk_trunk0_1",
  "ctree_scan_clk_trunk1_0", "ctree_scan_clk_trunk1_1",
]
reason = "the four inverters of the scan trunks that carry scan_clk to the clk_fec and pclk root muxes are resized in place, clkinv_16 to clkinv_8 on the clk_fec trunk and to clkinv_4 on the pclk trunk, because the two beside the scan_clk pin loaded it with 77 of its 114 fF and made the lane tree's insertion in shift 3.535 ns at ss against 3.5; each keeps its origin and orientation, and no other tree cell is added, moved, removed or resized"

# release 1.1: workload power 10% below the 154.42 mW of release 1.0 (bf40235)
[[goal]]
figure = "power_mw"
max = 139.0

# the ECO's own targets: the plan resizes four cells and adds none, no cell of release 1.3 moves,
# and no worst slack falls by more than 0.02 ns below release 1.3's (setup +0.295 ns in func and
# +17.819 ns in shift at ss, hold +0.128 ns at ff in both modes)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.275

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 17.799

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.108

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.108

# hand-off views kept in the repository (make views-commit)
[[rebuilt]]
committed = "views/demod_lane.lef"
built = "build/views/demod_lane.lef"

[[rebuilt]]
committed = "views/demod_lane.*.lib"
built = "build/views/demod_lane.*.lib"

[[rebuilt]]
committed = "views/demod_lane.pins.csv"
built = "build/views/demod_lane.pins.csv"
