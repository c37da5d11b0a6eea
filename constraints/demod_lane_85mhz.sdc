# the layout's own mode (flow) keeps all four clocks and leaves the test pins free, so that
# repair sees the shift paths beside the functional ones
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ports by interface
set lane_in   [get_ports {s_valid s_data[*]}]
set lane_out  [get_ports s_ready]
set fec_in    [get_ports m_ready]
set fec_out   [get_ports {m_valid m_data[*]}]
set apb_in    [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out   [get_ports {prdata[*] pready pslverr}]
set test_in   [get_ports {test_mode scan_en scan_in[*]}]
set test_out  [get_ports {scan_out[*]}]
set resets    [get_ports {rst_n presetn}]

# clocks
if {$mode ne "shift"} {
  create_clock -name clk_lane -period 11.764 [get_ports clk_lane]
  create_clock -name clk_fec -period 11.111 [get_ports clk_fec]
  create_clock -name pclk -period 40.0 [get_ports pclk]
  set_clock_uncertainty -setup 0.353 [get_clocks clk_lane]
  set_clock_uncertainty -setup 0.3333 [get_clocks clk_fec]
  set_clock_uncertainty -setup 1.2 [get_clocks pclk]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_lane clk_fec pclk}]
}
if {$mode ne "func"} {
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}
if {$mode eq "flow"} {
  # scan_clk and the functional clocks meet only behind the root muxes, never on one path
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_lane clk_fec pclk}]
}

# the macros have typical timing only, so their inputs keep 0.1 ns of hold beyond the 50 ps
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
foreach macro $macros {
  set_clock_uncertainty -hold 0.15 [get_pins [get_full_name $macro]/clk*]
}

# modes
if {$mode eq "func"} {
  # the root muxes pass the functional clocks
  set_case_analysis 0 [get_ports test_mode]
  # every flop loads its data input
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # scan_clk drives all three trees
  set_case_analysis 1 [get_ports test_mode]
  # every flop loads its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
# the view step sets VIEW_NO_CLOCK_DRIVER, because the timing model would count a clock pin's
# driver into every arc of the lane
if {![info exists ::env(VIEW_NO_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_lane clk_fec pclk scan_clk}]
}
set_load 0.020 [all_outputs]

# no cell meets the 0.04 ns slew limit on the macros' address and mask pins. The flow reads a
# Liberty copy without it, and this design limit holds in its place.
set_max_transition 1.0 [current_design]

# derates, 10% on the macros because their Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port budgets, against the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl

if {$mode ne "shift"} {
  set lane [at_mean_arrival clk_lane]
  set_input_delay {*}$lane -max 5.0 $lane_in
  set_input_delay {*}$lane -min 0.8 $lane_in
  set_output_delay {*}$lane -max 5.0 $lane_out
  set_output_delay {*}$lane -min -0.8 $lane_out

  set fec [at_mean_arrival clk_fec]
  set_input_delay {*}$fec -max 6.1 $fec_in
  set_input_delay {*}$fec -min 0.5 $fec_in
  set_output_delay {*}$fec -max 6.1 $fec_out
  set_output_delay {*}$fec -min -0.5 $fec_out

  set apb [at_mean_arrival pclk]
  set_input_delay {*}$apb -max 18.0 $apb_in
  set_input_delay {*}$apb -min 2.0 $apb_in
  set_output_delay {*}$apb -max 18.0 $apb_out
  set_output_delay {*}$apb -min -2.0 $apb_out
}

if {$mode eq "func"} {
  # nothing reads scan_in in func, so it is bounded like an asynchronous input. The test ports'
  # 10 ns budget would leave under 2 ns from the pin to a chain's first flop.
  set scan_data_in [get_ports {scan_in[*]}]
  set_max_delay 11.1 -ignore_clock_latency -from $scan_data_in
  # scan_in has no hold relation to any clock in func
  set_false_path -hold -from $scan_data_in
  set_input_delay {*}$lane -max 10.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$lane -min 1.0 [get_ports {test_mode scan_en}]
  set_output_delay {*}$lane -max 10.0 $test_out
  set_output_delay {*}$lane -min -1.0 $test_out
} else {
  # shift budgets count from scan_clk, which drives every tree. The flow mode adds them to the
  # functional ones so that repair sees both.
  set scan [at_mean_arrival scan_clk]
  set add [expr {$mode eq "flow" ? "-add_delay" : ""}]
  set_input_delay {*}$scan -max 5.0 {*}$add $lane_in
  set_input_delay {*}$scan -min 0.8 {*}$add $lane_in
  set_output_delay {*}$scan -max 5.0 {*}$add $lane_out
  set_output_delay {*}$scan -min -0.8 {*}$add $lane_out
  set_input_delay {*}$scan -max 6.1 {*}$add $fec_in
  set_input_delay {*}$scan -min 0.5 {*}$add $fec_in
  set_output_delay {*}$scan -max 6.1 {*}$add $fec_out
  set_output_delay {*}$scan -min -0.5 {*}$add $fec_out
  set_input_delay {*}$scan -max 18.0 {*}$add $apb_in
  set_input_delay {*}$scan -min 2.0 {*}$add $apb_in
  set_output_delay {*}$scan -max 18.0 {*}$add $apb_out
  set_output_delay {*}$scan -min -2.0 {*}$add $apb_out
  set test_ports $test_in
  if {$mode eq "shift"} {
    set test_ports [concat $test_in $resets]
  }
  set_input_delay {*}$scan -max 10.0 {*}$add $test_ports
  set_input_delay {*}$scan -min 1.0 {*}$add $test_ports
  set_output_delay {*}$scan -max 10.0 {*}$add $test_out
  set_output_delay {*}$scan -min -1.0 {*}$add $test_out
}

# crossings
# every path between the functional clocks is synchronised (the output FIFO's Gray pointers and
# qualified words, the APB toggle handshake and its held words). It is bounded by one clk_fec
# period and free of hold, because the synchronisers decide when the data is taken.
if {$mode ne "shift"} {
  foreach {from to} {clk_lane clk_fec  clk_fec clk_lane  clk_lane pclk  pclk clk_lane} {
    set_max_delay 11.1 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  # a chain's lockup hop from the clk_fec tree to the pclk tree also joins these clocks, through a
  # scan input that func leaves unread. Only scan_clk times it for real, so it is bounded here like
  # a crossing.
  set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_fec] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk_fec] -to [get_clocks pclk]
  # the asynchronous reset pins meet their synchronisers within one clk_fec period
  set_max_delay 11.1 -ignore_clock_latency -from $resets
  # the reset pins have no hold relation to any clock
  set_false_path -hold -from $resets
}
