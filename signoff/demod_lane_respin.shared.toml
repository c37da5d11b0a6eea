# release 1.8: the shared settings with the lane reset's assertion at a clk_lane edge
patience = 3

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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word-aligned, so the byte address bits carry nothing; a transfer starts on psel and PREADY never rises before the access phase, so penable adds nothing (register interface, APB transfer)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req_toggle", "u_lane_regs.ack_toggle", "u_soft_fifo.rd_bin[6]", "u_soft_fifo.rd_gray_low", "u_soft_fifo.wr_bin[6]", "u_soft_fifo.wr_gray_low"]
reason = "APB request and acknowledge toggles, and the FIFO's Gray-coded pointers, each through a four-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rst.u_rsync_fec.stage", "u_clk_rst.u_rsync_lane.stage"]
modes = ["func"]
reason = "the lane's reset pin, asserted asynchronously and released through a synchroniser in clk_fec, and asserted at the first clk_lane edge that samples it and released through a synchroniser in clk_lane (register interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clk_rst.u_rsync_apb.stage"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through a synchroniser in pclk"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.u_rsync_apb.stage[1]", "u_clk_rst.u_rsync_fec.stage[1]", "u_clk_rst.u_rsync_lane.stage[1]"]
modes = ["func"]
reason = "each domain's reset is brought into the other side of its crossing as a synchronised level that clears that side synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_soft_fifo.g_word[*].word"]
to = ["u_soft_fifo.m_data"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_write", "u_apb_if.req_wdata", "u_apb_if.req_addr"]
to = ["u_lane_regs.cap_write", "u_lane_regs.cap_wdata", "u_lane_regs.cap_addr"]
reason = "the held APB access, taken in clk_lane only after the synchronised request toggle has flipped"

[[crossing]]
scheme = "qualified"
from = ["u_lane_regs.ack_error", "u_lane_regs.ack_rdata"]
to = ["u_apb_if.pslverr", "u_apb_if.prdata"]
reason = "the held response, taken in pclk only after the synchronised acknowledge toggle has flipped"

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

