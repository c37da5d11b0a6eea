# Report (no verdict) of the lane reset's tree on a layout, for the specification's figures: the
# slowest recovery paths from the synchroniser at ss, or the removal of the registers on the
# reset branch behind u_coef at ff. One corner a session, with that corner's own extraction.
# usage: LAYOUT=... MODE=func CORNERS=ss|ff SPEF_SS|SPEF_FF=... SDC=... openroad -exit scripts/reset_tree.tcl
set script_name reset_tree
set default_corners {}
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]
set corner $corners

set stage [get_cells -quiet {u_clk_rst.u_rsync_lane.stage[1]*}]
if {[llength $stage] != 1} {
  measure_fail $script_name "[llength $stage] cells match the lane reset synchroniser's output stage"
}
set clock_pin [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
set clock_arrival [get_property $clock_pin arrival_max_rise]
if {$clock_arrival eq "" || ![string is double $clock_arrival]} {
  measure_fail $script_name "no clock arrival at [get_full_name $clock_pin] ('$clock_arrival')"
}
puts [format "$script_name: synchroniser clock at %.3f ns, %s (late arrival)" $clock_arrival $corner]

set branch [get_cells -quiet reset_branch_coef]
if {[llength $branch] != 1} {
  measure_fail $script_name "no cell reset_branch_coef in $layout"
}
set inst [$block findInst reset_branch_coef]
set box [$inst getBBox]
set dbu [$block getDbUnitsPerMicron]
set loads [get_pins -of_objects [get_nets reset_branch_coef_out] -filter "direction == input"]
puts [format "$script_name: reset_branch_coef is %s at (%.1f, %.1f) um with %d loads" \
        [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [llength $loads]]

if {$corner eq "ff"} {
  report_checks -to $loads -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 -format end
  set path [lindex [find_timing_paths -to $loads -path_delay min -corner $corner] 0]
  if {$path eq ""} {
    measure_fail $script_name "no removal path to the reset branch's loads"
  }
  puts [format "$script_name: removal at the reset branch %.3f ns, %s" [get_property $path slack] $corner]
} else {
  # the asynchronous group by slack, kept to the paths that start at the lane's synchroniser
  set stage_name [get_full_name $stage]
  set count 0
  set latest 0
  foreach path [find_timing_paths -path_group asynchronous -path_delay max -corner $corner \
                  -group_path_count 200 -endpoint_path_count 1] {
    if {[string first "$stage_name/" [get_full_name [get_property $path startpoint]]] != 0} continue
    incr count
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$arrival > $latest} {
      set latest $arrival
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {!$count} {
    measure_fail $script_name "no recovery path from the synchroniser among the 200 worst"
  }
  puts [format "$script_name: of the %d worst recovery paths from the synchroniser the latest reaches %s %.3f ns after its clock, %s" \
          $count $end [expr {$latest - $clock_arrival}] $corner]
}
