# drive strength of the port path cells after their move
# A repeater moved beside its pin keeps its cell, so one that drove a few um now drives the wire to
# the logic it feeds, such as the inverter on m_ready's path that drives the soft FIFO's read
# multiplexer, and a small cell's slow edge there costs the soft output's register its setup at ss
# (runs/respin-01.rst). Each buffer or inverter on a path whose output edge is slower than the
# limit below takes the next drive of its cell until it is not. Delay cells keep theirs, since hold
# repair chose them, and so do the input buffers held at the pins.
set port_edge_limit 0.3
set port_drive_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_valid|s_ready|s_data\[[0-9]+\]|m_valid|m_ready|m_data\[[0-9]+\])$} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    array unset seen
    set path [port_path_fanout $net [expr {[$bterm getName] in {s_valid m_ready}}] "" seen]
  } else {
    set path [port_path_fanin $net]
  }
  foreach step $path {
    set inst [lindex $step 0]
    if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict set port_drive_cells [$inst getName] $inst
    }
  }
}

proc port_drive_sizes {master} {
  regexp {^(.*_)[0-9]+$} [$master getName] -> stem
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" [$candidate getName] -> drive]} {
        lappend sizes [list $drive [$candidate getName]]
      }
    }
  }
  lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}
}

estimate_parasitics -placement
set resized 0
dict for {name inst} $port_drive_cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set edge [get_property $output slew_max]
  set sizes [port_drive_sizes [$inst getMaster]]
  set at [lsearch $sizes [[$inst getMaster] getName]]
  set from [[$inst getMaster] getName]
  while {$edge > $port_edge_limit && $at >= 0 && $at < [llength $sizes] - 1} {
    incr at
    replace_cell $name [lindex $sizes $at]
    estimate_parasitics -placement
    set edge [get_property $output slew_max]
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::info FLW 989 [format "%s: %s in place of %s, output edge %.3f ns" $name [[$inst getMaster] getName] $from $edge]
    incr resized
  }
}
utl::info FLW 988 "$resized port path cells given a stronger drive"
