# Sign-off configuration of the lane, as implemented. The specification's limits are the
# included file; everything below follows the implementation.
include = "signoff/demod_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/demod_lane/synth/demod_lane.v"
def = "build/demod_lane/final/demod_lane.def"
gds = "build/demod_lane/final/demod_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their lockup latches and the test_mode gating of scan_out are stitched after placement"
