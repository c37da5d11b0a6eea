set script_name utilization
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] outline_goals.tcl]

# the core is cut to whole rows and sites, and the netlist moves a little after the core is sized,
# so the figure may lie up to a point from 45%.
set target_pct 45.0
set util_tolerance [measure_env UTIL_TOLERANCE 1.0]
set aspect_tolerance [measure_env ASPECT_TOLERANCE 0.01]

# The compact derivative and the respin have windows of their own and the outline goals of their
# locked limits.
set outline [measure_env OUTLINE base]
if {$outline ni {base compact respin}} {
  measure_fail $script_name "OUTLINE is '$outline', not base, compact or respin"
}
if {$outline eq "respin"} {
  set util_window [measure_env UTIL_WINDOW {74 77}]
  set limits_file [measure_env LIMITS [file join $project_dir signoff demod_lane_respin.limits.toml]]
} else {
  set util_window [measure_env UTIL_WINDOW {59 64}]
  set limits_file [measure_env LIMITS [file join $project_dir signoff demod_lane_compact.limits.toml]]
}
set dbu [$block getDbUnitsPerMicron]

# taps are left out, because the core was sized from the synthesised netlist before they were added.
set area {cell 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0}
set count {cell 0 macro 0 tap 0 fill 0 decap 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_w * $core_h}]
if {$core_area <= 0 || [dict get $count cell] == 0} {
  measure_fail $script_name "no core area or no standard cells in $layout"
}

set used [expr {[dict get $area cell] + [dict get $area macro]}]
set util [expr {100.0 * $used / $core_area}]
set util_taps [expr {100.0 * ($used + [dict get $area tap]) / $core_area}]

puts "$script_name: layout [file tail $layout]"
puts [format "  die           %9.2f x %9.2f um" $die_w $die_h]
puts [format "  core          %9.2f x %9.2f um  = %12.0f um2" $core_w $core_h $core_area]
puts [format "  cells         %9d instances   %12.0f um2" [dict get $count cell] [dict get $area cell]]
puts [format "  macros        %9d instances   %12.0f um2" [dict get $count macro] [dict get $area macro]]
puts [format "  taps          %9d instances   %12.0f um2 (left out)" [dict get $count tap] [dict get $area tap]]
if {[dict get $count fill] || [dict get $count decap]} {
  puts [format "  fill, decap   %9d instances   %12.0f um2 (left out)" \
    [expr {[dict get $count fill] + [dict get $count decap]}] [expr {[dict get $area fill] + [dict get $area decap]}]]
}

# against the targets
set misses 0
set verdict ""
if {$outline eq "base"} {
  if {abs($util - $target_pct) > $util_tolerance} {
    set verdict " MISSED"
    incr misses
  }
  puts [format "  utilisation   %9.2f %%  (cells + macros) / core, target %.1f %% +- %.1f%s" $util $target_pct $util_tolerance $verdict]
} else {
  lassign $util_window low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    measure_fail $script_name "UTIL_WINDOW '$util_window' is not two percentages"
  }
  if {$util < $low || $util > $high} {
    set verdict " MISSED"
    incr misses
  }
  puts [format "  utilisation   %9.2f %%  (cells + macros) / core, target %s to %s %%%s" $util $low $high $verdict]
}
puts [format "                %9.2f %%  with taps, for reference" $util_taps]

if {$outline eq "base"} {
  foreach {name w h} [list core $core_w $core_h die $die_w $die_h] {
    set ratio [expr {$h / $w}]
    set verdict ""
    if {abs($ratio - 2.0) > 2.0 * $aspect_tolerance} {
      set verdict " MISSED"
      incr misses
    }
    puts [format "  %-5s shape   %9.4f : 1 (height : width, long edge west), target 2 +- %.0f %%%s" $name $ratio [expr {100 * $aspect_tolerance}] $verdict]
  }
} else {
  # goals of the limits file as figure, bound and value
  if {[catch {open $limits_file} file]} {
    measure_fail $script_name "can't read $limits_file"
  }
  close $file
  set goals [outline_goals $limits_file]

  set figures [list die_area_um2 max [expr {$die_w * $die_h}] "die area    %9.0f um2" \
                    die_width_um max $die_w "die width   %9.2f um" \
                    core_aspect min [expr {$core_h / $core_w}] "core shape  %9.4f : 1 (height : width, long edge west)"]
  foreach {figure bound value text} $figures {
    if {![dict exists $goals $figure $bound]} {
      measure_fail $script_name "no $bound of $figure among the goals of [file tail $limits_file]"
    }
    set goal [dict get $goals $figure $bound]
    set verdict ""
    if {($bound eq "max" && $value > $goal) || ($bound eq "min" && $value < $goal)} {
      set verdict " MISSED"
      incr misses
    }
    puts [format "  $text, %s %s%s" $value [expr {$bound eq "max" ? "at most" : "at least"}] $goal $verdict]
  }
}

if {$misses} {
  puts "$script_name: FAIL $misses [expr {$misses == 1 ? "target" : "targets"}] missed"
  exit 1
}
puts "$script_name: PASS"
