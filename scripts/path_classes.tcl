set script_name path_classes
set default_corners ss
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]
# worst setup path of each class (worst hold path with DELAY=min), from the 3,000 worst endpoints
# of each functional clock and from the bounded crossings and asynchronous inputs; a report for the
# run records, with no verdict
set delay [measure_env DELAY max]
if {$delay ni {max min}} {
  measure_fail $script_name "DELAY is '$delay', not max or min"
}
set worst [dict create]
proc note {class p} {
  global worst
  set slack [get_property $p slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
  }
}
# in shift every tree runs from scan_clk, which then stands for the three functional clocks
set groups [lmap clock {clk_lane clk_fec pclk} {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
if {[llength $groups] == 0} {
  set groups [lmap clock {scan_clk} {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
}
if {[llength $groups] == 0} {
  measure_fail $script_name "neither the functional clocks nor scan_clk are defined in mode $mode"
}
foreach group $groups {
  foreach p [find_timing_paths -path_group $group -path_delay $delay -group_path_count 3000 -endpoint_path_count 1] {
    set sp [get_full_name [get_property $p startpoint]]
    set ep [get_full_name [get_property $p endpoint]]
    set sport [expr {[llength [get_ports -quiet $sp]] > 0}]
    set eport [expr {[llength [get_ports -quiet $ep]] > 0}]
    if {$sport} {
      set class "$group: from port [regsub {\[\d+\]} $sp {[*]}]"
    } elseif {$eport} {
      set class "$group: to port [regsub {\[\d+\]} $ep {[*]}]"
    } elseif {[string match u_*.u_mem* $sp]} {
      set class "$group: SRAM read to its flop"
    } elseif {[string match u_*.u_mem/* $ep]} {
      set class "$group: register into an SRAM"
    } else {
      set class "$group: register to register"
    }
    note $class $p
  }
}

# crossings and asynchronous inputs, which the max delay bounds
foreach {from to} {clk_lane clk_fec clk_fec clk_lane clk_lane pclk pclk clk_lane clk_fec pclk} {
  if {$from ni $groups || $to ni $groups} continue
  foreach p [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1] { note "crossing $from to $to (11.1 ns bound)" $p }
}
foreach p [find_timing_paths -from [get_ports {rst_n presetn}] -path_delay $delay -group_path_count 1] { note "reset pins (11.1 ns bound)" $p }
foreach p [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay $delay -group_path_count 1] { note "scan_in (11.1 ns bound)" $p }

dict for {class record} [lsort -stride 2 -index 0 $worst] {
  puts [format "CLASS %-46s %8.3f  %s -> %s" $class {*}$record]
}
