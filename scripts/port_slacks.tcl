set script_name port_slacks
set default_corners ss
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]

# worst setup and hold slack at each output port of a group, with the cell that drives the pin; a
# report for the run records, with no verdict
set pattern [measure_env PORTS {m_data[*]}]
set ports [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
if {[llength $ports] == 0} {
  measure_fail $script_name "no port matches '$pattern'"
}
foreach name $ports {
  set port [get_ports $name]
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      measure_fail $script_name "no $delay path to $name"
    }
    set path [lindex $paths 0]
    lappend row [get_property $path slack] [get_full_name [get_property $path startpoint]]
  }
  set net [[$block findBTerm $name] getNet]
  set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    measure_fail $script_name "$name has [llength $driver] driving pins"
  }
  lappend row [get_full_name $driver]
  puts [format "PORT %-12s setup %8.3f from %-36s hold %8.3f from %-36s driver %s" {*}$row]
}
