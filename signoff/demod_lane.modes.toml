include = ["signoff/demod_lane.shared.toml"]

# both modes on the lane's SDC, then the macros' clock pins, which that SDC gives a hold figure
# alone: constraints/macro_clock_pins.sdc gives them a setup figure too
[[mode]]
name = "func"
sdc = ["constraints/demod_lane.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane.sdc", "constraints/macro_clock_pins.sdc"]
