include = ["signoff/demod_lane_respin.limits.toml", "signoff/demod_lane_respin.shared.toml"]
design = "build/respin/design.json"

# release 1.8: release 1.7's function with the ID register's minor version 1, synthesised afresh
# against the grade's SDC and laid out by the whole flow on a die of 3.0 mm2 (make respin-final).
# Both modes read the grade's SDC, then the macros' clock pins, which that SDC gives a hold figure
# alone: constraints/macro_clock_pins.sdc gives them a setup figure too.
[[mode]]
name = "func"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[files]
synth = "build/demod_lane_respin/synth/demod_lane.v"
def = "build/demod_lane_respin/final/demod_lane.def"
gds = "build/demod_lane_respin/final/demod_lane.gds"

# hand-off views kept in the repository (make views-respin-commit)
[[rebuilt]]
committed = "views/respin/demod_lane.lef"
built = "build/views_respin/demod_lane.lef"

[[rebuilt]]
committed = "views/respin/demod_lane.*.lib"
built = "build/views_respin/demod_lane.*.lib"

[[rebuilt]]
committed = "views/respin/demod_lane.pins.csv"
built = "build/views_respin/demod_lane.pins.csv"
