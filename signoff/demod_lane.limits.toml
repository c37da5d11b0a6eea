# Snezka-DEMOD lane (demod_lane): the specification's limits.
# Taken from the requirements: sky130hd at ss 1.60 V 100 C, tt and ff 1.95 V -40 C (the kit's
# default corners); clk_lane 80 MHz, clk_fec 90 MHz, pclk 25 MHz, scan_clk 20 MHz in place of all
# three; setup uncertainty 3% of each period, hold 50 ps; the interface budgets; signals on met1
# to met4, grid on met4 and met5; static IR drop 3% per rail with 6 mW per macro.
# Skew, insertion delay, utilization, the SRAM hold margin and the hold-buffer share are measured
# by the project's own scripts, not here.

kind = "block"
kit = "sky130hd"
cells = 80000                          # ceiling: twice the planned 40,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 11.1                    # crossings and asynchronous inputs: one clk_fec period

# ---- clocks -------------------------------------------------------------------------------
[[timing.clock]]
name = ["clk_lane"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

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

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ---- ports, functional mode ---------------------------------------------------------------
[[timing.port]]
name = ["s_valid", "s_data*", "s_ready"]
modes = ["func"]
input_ns = [0.8, 5.0]
output_ns = [-0.8, 5.0]

[[timing.port]]
name = ["m_valid", "m_data*", "m_ready"]
modes = ["func"]
input_ns = [0.5, 6.1]
output_ns = [-0.5, 6.1]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [2.0, 18.0]
output_ns = [-2.0, 18.0]

# Test ports in func mode, should the SDC time them there (scan_en and test_mode are held by case analysis).
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]

# ---- ports, scan shift: every port against scan_clk ------------------------------------------
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]

# ---- drivers and loads, every mode ------------------------------------------------------------
[[timing.port]]
name = ["clk_lane", "clk_fec", "pclk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ---- goals from the architecture's fixed figures ------------------------------------------------
[[goal]]
figure = "bench_block_interval_cycles"   # one block per 512 lane cycles, input saturated
max = 512

[[goal]]
figure = "bench_max_llr_latency_cycles"  # first soft decision within 1,100 cycles of the last sample
max = 1100

[[goal]]
figure = "bench_min_update_lead_cycles"  # block n's update lands before block n+3's first bin
min = 1
