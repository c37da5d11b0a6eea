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
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their lockup latches and the test_mode gating of scan_out are stitched after placement"

# the macro LEFs above are run-time copies of the kit's with ANTENNAGATEAREA on every input,
# made by the flow's kit target, because the kit's abstracts carry no antenna values

[[timing.macro_pin]]
name = ["u_*.u_mem/addr0*", "u_*.u_mem/addr1*", "u_*.u_mem/wmask0*"]
reason = "the kit's SRAM Liberty limits these inputs to 0.04 ns of slew, which no cell of the library drives; they are held to the SDC's limit"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
