set script_name hold_buffer_share
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 8.0
set dbu [$block getDbUnitsPerMicron]

# hold buffers go by the repair's name hold<N>. Delay cells under other names are listed apart, so
# that buffers inserted another way are seen.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_masters {}
set other_delay {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
    dict incr other_delay [$master getName]
  }
}
if {$cells == 0} {
  measure_fail $script_name "no standard cells in $layout"
}

# share
set holds [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "$script_name: layout [file tail $layout]"
puts [format "  standard cells %8d instances %12.0f um2" $cells $cell_area]
puts [format "  hold buffers   %8d instances %12.0f um2" $holds $hold_area]
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "    %-36s %6d" $master [dict get $hold_masters $master]]
}
if {[dict size $other_delay]} {
  puts "  delay cells not named hold<N> (not counted):"
  foreach master [lsort [dict keys $other_delay]] {
    puts [format "    %-36s %6d" $master [dict get $other_delay $master]]
  }
}
if {$share >= $limit_pct} {
  puts [format "  share          %8.2f %% of standard-cell area, limit under %.1f %% MISSED" $share $limit_pct]
  puts "$script_name: FAIL"
  exit 1
}
puts [format "  share          %8.2f %% of standard-cell area, limit under %.1f %%" $share $limit_pct]
puts "$script_name: PASS"
