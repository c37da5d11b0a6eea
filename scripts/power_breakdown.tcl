set script_name power_breakdown
set default_corners {tt}
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]
if {$corners ne "tt" || $mode ne "func"} {
  measure_fail $script_name "this script takes the typical corner in func alone"
}
if {$parasitics ne "extracted (SPEF)"} {
  measure_fail $script_name "no SPEF given"
}

# activity of the workload run, as pin and port rates and duties
set activity [measure_env ACTIVITY]
if {$activity eq "" || ![file exists $activity]} {
  measure_fail $script_name "no activity file: set ACTIVITY (given '$activity')"
}
namespace eval ::so {}
source $activity

# the tool's own groups
report_power -corner tt

# each leaf instance by class and by unit
proc power_class {inst master} {
  set name [get_full_name $inst]
  if {[lsearch -exact $::macro_masters $master] >= 0} {
    return macro
  }
  if {[string match ctree_* $name] || [string match *sdlclkp* $master] || [string match *u_mux_* $name]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold_buffer
  }
  if {[regexp {__(s?e?dfx|s?e?dfr|s?e?dfs|dlx|dfb|sdfb)} $master]} {
    return flip_flop
  }
  return logic
}

proc power_unit {inst} {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  if {[string match ctree_* $name]} {
    return clock_tree
  }
  return top
}

set classes {}
set units {}
set total 0.0
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr missing
    continue
  }
  set master [get_property $inst ref_name]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set class [power_class $inst $master]
  set unit [power_unit $inst]
  dict set classes $class [expr {([dict exists $classes $class] ? [dict get $classes $class] : 0.0) + $watts}]
  dict set units "$unit $class" [expr {([dict exists $units "$unit $class"] ? [dict get $units "$unit $class"] : 0.0) + $watts}]
  set total [expr {$total + $watts}]
}
if {$total <= 0.0} {
  measure_fail $script_name "no power computed"
}

puts "by class (mW)"
foreach {class watts} [lsort -stride 2 -index 1 -real -decreasing $classes] {
  puts [format "  %-14s %8.3f" $class [expr {$watts * 1e3}]]
}
puts [format "  %-14s %8.3f" total [expr {$total * 1e3}]]
puts "by unit and class (mW)"
foreach {key watts} [lsort -stride 2 -index 1 -real -decreasing $units] {
  if {$watts * 1e3 < 0.05} continue
  puts [format "  %-16s %-12s %8.3f" {*}$key [expr {$watts * 1e3}]]
}
if {$missing} {
  puts "note: $missing instances without a timing model are left out (fill, taps)"
}
puts "$script_name: DONE"
