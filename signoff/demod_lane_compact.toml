include = ["signoff/demod_lane_compact.limits.toml", "signoff/demod_lane.common.toml"]
design = "build/eco1/design.json"

# release 1.5: the compact derivative, release 1.4's logic (ECO 1's netlist) laid out by the whole
# flow on the shorter die (make compact-final)
[files]
synth = "build/demod_lane_compact/synth/demod_lane.v"
def = "build/demod_lane_compact/final/demod_lane.def"
gds = "build/demod_lane_compact/final/demod_lane.gds"

# release 1.1: workload power 10% below the 154.42 mW of release 1.0 (bf40235)
[[goal]]
figure = "power_mw"
max = 139.0

# hand-off views kept in the repository (make views-compact-commit)
[[rebuilt]]
committed = "views/compact/demod_lane.lef"
built = "build/views_compact/demod_lane.lef"

[[rebuilt]]
committed = "views/compact/demod_lane.*.lib"
built = "build/views_compact/demod_lane.*.lib"

[[rebuilt]]
committed = "views/compact/demod_lane.pins.csv"
built = "build/views_compact/demod_lane.pins.csv"
