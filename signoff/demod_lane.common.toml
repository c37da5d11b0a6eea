include = ["signoff/demod_lane.shared.toml"]

# both modes on the lane's SDC; the 85 MHz grade has an SDC of its own
[[mode]]
name = "func"
sdc = ["constraints/demod_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane.sdc"]
