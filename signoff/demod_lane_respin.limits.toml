kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 40,000
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW a macro at 80 MHz, scaled by the clock to 6.375 mW for the IR-drop analysis
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.375
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.375

# crossings and asynchronous inputs are bounded by one clk_fec period
[timing]
max_delay_ns = 11.1

# clocks, func
# 85 MHz grade: a 680 MS/s ADC divided by eight; setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk_lane"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Each functional interface keeps its own figures in both modes. In shift they count from
# scan_clk, which drives every tree there.

# sample input
[[timing.port]]
name = ["s_valid", "s_data*", "s_ready"]
modes = ["func", "shift"]
input_ns = [0.8, 5.0]
output_ns = [-0.8, 5.0]

# soft output
[[timing.port]]
name = ["m_valid", "m_data*", "m_ready"]
modes = ["func", "shift"]
input_ns = [0.5, 6.1]
output_ns = [-0.5, 6.1]

# apb
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [2.0, 18.0]
output_ns = [-2.0, 18.0]

# test ports and resets, against the tester's 20 MHz in shift and clk_lane in func
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]

# drivers and loads
[[timing.port]]
name = ["clk_lane", "clk_fec", "pclk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput and the two fixed latencies, from the bench
[[goal]]
figure = "bench_block_interval_cycles"
max = 512

[[goal]]
figure = "bench_max_llr_latency_cycles"
max = 1100

[[goal]]
figure = "bench_min_update_lead_cycles"
min = 1

# the respin's outline: die area at most 3,000,000 um2 (about 83% of the compact derivative's),
# die width at most 1,585.62 um, the west edge, where every pin stands, the long edge
[[goal]]
figure = "die_area_um2"
max = 3000000

[[goal]]
figure = "die_width_um"
max = 1585.62

[[goal]]
figure = "core_aspect"
value = "core_height_um / core_width_um"
min = 1.0

# workload power at tt: the 85 MHz grade's goal
[[goal]]
figure = "power_mw"
max = 147.6
