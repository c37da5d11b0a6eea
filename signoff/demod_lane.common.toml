include = ["signoff/demod_lane.shared.toml"]

# both modes on the lane's SDC, then the macros' clock pins, to which that SDC gives a hold figure
# alone; the 85 MHz grade has an SDC of its own
[[mode]]
name = "func"
sdc = ["constraints/demod_lane.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane.sdc", "constraints/macro_clock_pins.sdc"]
