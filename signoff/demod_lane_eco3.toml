include = ["signoff/demod_lane_85mhz.limits.toml", "signoff/demod_lane.shared.toml"]
design = "build/eco3/design.json"

# release 1.7: ECO 3 on the routed database of the 85 MHz grade (make eco3-final). The two symbol
# fields of the soft beat trade places between the output register and the m_data pins, as a
# change of the metal layers alone.

# both modes on the grade's SDC, then the macros' clock pins, to which that SDC gives a hold
# figure alone
[[mode]]
name = "func"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane_85mhz.sdc", "constraints/macro_clock_pins.sdc"]

[files]
synth = "build/demod_lane_eco3/synth/demod_lane.v"
def = "build/demod_lane_eco3/final/demod_lane.def"
gds = "build/demod_lane_eco3/final/demod_lane.gds"

[frozen]
start = "build/demod_lane_85mhz/final/demod_lane.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the last cells on the paths to m_data[29:0] trade their port nets pair by pair, so that port bit b is driven by the path of register bit b + 15 below 15 and b - 15 above; the pair m_data[4] and m_data[19], whose port net m_data[4] uses met4, trades the nets into those cells' inputs instead; only the 30 changed nets are routed again, on met1 to met3, with every other net's wiring held"

# the grade's workload power goal (release 1.1's 139.0 mW at 85/80 of the clock)
[[goal]]
figure = "power_mw"
max = 147.6

# a metal-only change: no cell added, removed, resized or moved, and only the 30 changed nets
# routed again. The metal fill is redone after routing and changes 12 met3 fill shapes beside the
# pins, which the sign-off counts as one rerouted net more, so the bound is 31.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31

# hand-off views kept in the repository (make views-eco3-commit)
[[rebuilt]]
committed = "views/eco3/demod_lane.lef"
built = "build/views_eco3/demod_lane.lef"

[[rebuilt]]
committed = "views/eco3/demod_lane.*.lib"
built = "build/views_eco3/demod_lane.*.lib"

[[rebuilt]]
committed = "views/eco3/demod_lane.pins.csv"
built = "build/views_eco3/demod_lane.pins.csv"
