include = ["signoff/demod_lane.limits.toml", "signoff/demod_lane.common.toml"]
design = "design.json"

# release 1.2, the routed database that the ECO of release 1.3 starts from
[files]
synth = "build/demod_lane/synth/demod_lane.v"
def = "build/demod_lane/final/demod_lane.def"
gds = "build/demod_lane/final/demod_lane.gds"

# release 1.1: workload power 10% below the 154.42 mW of release 1.0 (bf40235)
[[goal]]
figure = "power_mw"
max = 139.0

# the hand-off views are written from the ECO, and signoff/demod_lane_eco1.toml compares them
