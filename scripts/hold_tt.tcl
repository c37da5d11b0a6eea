set script_name hold_tt
set default_corners {tt}
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]
if {$corners ne "tt"} {
  measure_fail $script_name "this script times the typical corner alone (CORNERS is '$corners')"
}

# every hold, removal and gating check
set ends [find_timing_paths -path_delay min -corner tt -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1e30]
if {![llength $ends]} {
  measure_fail $script_name "no hold checks found"
}

# worst per clock, failures counted
set worst {}
set failing 0
set total 0.0
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq "-INF"} continue
  set clock [get_name [get_property $end endpoint_clock]]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $slack $end]
  }
}

# report
puts [format "  %-10s %10s  %-12s  %s" clock "slack ns" check "endpoint (startpoint)"]
set least ""
dict for {clock entry} $worst {
  lassign $entry slack end
  if {$least eq "" || $slack < $least} {
    set least $slack
    set least_end $end
  }
  set note ""
  foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      set note " estimate: SRAM typical view"
    }
  }
  puts [format "  %-10s %10.3f  %-12s  %s (%s)%s" $clock $slack [$end check_role] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] $note]
}
puts [format "  %d hold checks at tt, %d below 0 (total %.3f ns)" [llength $ends] $failing $total]

if {$least eq ""} {
  measure_fail $script_name "no hold check has a finite slack"
}
if {$least < 0} {
  report_checks -path_delay min -corner tt -group_path_count 3 -endpoint_path_count 1 -fields {slew cap}
  puts [format "$script_name: FAIL ($mode) worst hold slack %.3f ns at tt, limit >= 0" $least]
  exit 1
}
puts [format "$script_name: PASS ($mode) worst hold slack %.3f ns at tt, limit >= 0" $least]
