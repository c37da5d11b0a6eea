# Hand-off views of the routed lane, one corner and one mode per laypnr session, because with
# several corners loaded the fast view takes the slow clock-to-output and hides hold misses at
# the chip level. Reads VIEW_ODB, VIEW_MODE (func or shift), VIEW_CORNER (ss, tt or ff),
# VIEW_OUT; writes the LEF abstract, the Liberty timing model, the netlist and the SPEF.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set libs [dict create \
  ss [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  tt [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  ff [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set ::env(SIGNOFF_MODE) $mode
set ::env(VIEW_NO_CLOCK_DRIVER) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_timing_model -library_name demod_lane_${mode}_${corner} $out/demod_lane.${mode}.${corner}.lib

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/demod_lane.lef
  write_verilog $out/demod_lane.v
  write_spef $out/demod_lane.spef
}
write_sdc $out/demod_lane.${mode}.${corner}.sdc
