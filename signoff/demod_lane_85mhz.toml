include = ["signoff/demod_lane_85mhz.limits.toml", "signoff/demod_lane.shared.toml"]
design = "build/85mhz/design.json"

# release 1.6: the 85 MHz grade of the compact derivative, ECO 1's RTL synthesised against the
# grade's SDC and laid out by the whole flow on the derivative's outline (make 85mhz-final)

# both modes on the grade's SDC, then the macros' clock pins, to which that SDC gives a hold
# figure alone
[[mode]]
name = "func"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[files]
synth = "build/demod_lane_85mhz/synth/demod_lane.v"
def = "build/demod_lane_85mhz/final/demod_lane.def"
gds = "build/demod_lane_85mhz/final/demod_lane.gds"

# release 1.1's workload power goal of 139.0 mW, at 85/80 of the clock
[[goal]]
figure = "power_mw"
max = 147.6

# hand-off views kept in the repository (make views-85mhz-commit)
[[rebuilt]]
committed = "views/85mhz/demod_lane.lef"
built = "build/views_85mhz/demod_lane.lef"

[[rebuilt]]
committed = "views/85mhz/demod_lane.*.lib"
built = "build/views_85mhz/demod_lane.*.lib"

[[rebuilt]]
committed = "views/85mhz/demod_lane.pins.csv"
built = "build/views_85mhz/demod_lane.pins.csv"
