set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# the cell library first, because it sets the units, and the macros last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# the platform's own list, scan flops and latches (added after the floorplan), flops with no plain
# scan twin, and the delay cells, which are kept for hold repair
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp*
  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__edfxbp*
  sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# source
set rtl_args [list -top demod_lane -parameter IQ_W=$::env(IQ_W)]
if {[info exists ::env(SYNTH_LIBRARY_FILES)] && $::env(SYNTH_LIBRARY_FILES) ne ""} {
  foreach file $::env(SYNTH_LIBRARY_FILES) {
    lappend rtl_args -library_file $file
  }
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_RTL)

# registers keep their names and polarity for the sign-off proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the root muxes and clock gates must not be merged or resized
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp* || ref_name =~ sky130_fd_sc_hd__mux2_4"]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record $out/registers.tsv
write_netlist $out/demod_lane.v
