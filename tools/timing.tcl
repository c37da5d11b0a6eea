set stage $::env(STAGE)
set results $::env(RESULTS_DIR)
set out $::env(TIMING_OUT)
file mkdir $out

define_corners slow fast
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# summary by clock, check and corner
set summary [open $out/$stage.timing.txt w]
foreach clock {clk_lane clk_fec pclk scan_clk} {
  foreach {side corner} {max slow min fast min slow} {
    set ends [find_timing_paths -path_group $clock -path_delay $side -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      set worst none
    }
    puts $summary [format "%s_%s_%s_wns %s" $clock $check $corner $worst]
    puts $summary [format "%s_%s_%s_tns %.3f" $clock $check $corner $total]
    puts $summary [format "%s_%s_%s_failing %d" $clock $check $corner $failing]
  }
}
close $summary

# worst setup paths at the slow corner
set paths $out/$stage.paths.txt
file delete $paths
foreach clock {clk_lane clk_fec pclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 12 \
    -endpoint_path_count 1 -format end >> $paths
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew cap fanout} >> $paths
}
