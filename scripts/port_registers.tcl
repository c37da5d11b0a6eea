set script_name port_registers

# The floorplan check sources this file with its design already read, and takes the verdict from
# port_ok and port_text instead of an exit code.
set standalone [expr {![info exists block]}]
if {$standalone} {
  source [file join [file dirname [info script]] read_layout.tcl]
}

proc port_fail {message} {
  global standalone port_ok port_text script_name
  if {$standalone} {
    puts "$script_name: ERROR $message"
    exit 2
  }
  set port_ok 0
  set port_text $message
  return -code return
}

set limit 150.0
if {[info exists ::env(PORT_REGISTER_LIMIT)] && $::env(PORT_REGISTER_LIMIT) ne ""} {
  set limit $::env(PORT_REGISTER_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  port_fail "PORT_REGISTER_LIMIT '$limit' is not a distance in um"
}
set port_dbu [expr {double([$block getDbUnitsPerMicron])}]

# The floorplan check reads a placed layout, before the flow brings the path cells to their pins,
# so a caller that sources this file measures the registers alone unless it sets port_paths to 1.
if {![info exists port_paths]} {
  set port_paths $standalone
  if {[info exists ::env(PORT_PATHS)] && $::env(PORT_PATHS) ne ""} {
    set port_paths $::env(PORT_PATHS)
  }
}
if {$port_paths ni {0 1}} {
  port_fail "PORT_PATHS '$port_paths' is not 0 or 1"
}

# interface ports
# s_valid and m_ready feed logic, so only the others have a port register.
set registered [list s_ready m_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend registered "s_data\[$bit\]" "m_data\[$bit\]"
}
set interface [concat $registered s_valid m_ready]

# buffers and delay cells pass a port, and so do inverters in pairs, which the repair inserts as
# buffers. A single inverter or any gate ends the path.
proc port_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    return buf
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return inv
  }
  return ""
}

proc port_readers {net parity depth} {
  set found {}
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [port_repeater $inst]
    if {$kind ne ""} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[port_readers [$out getNet] [expr {$kind eq "inv" ? !$parity : $parity}] [expr {$depth + 1}]]
        }
      }
    } elseif {!$parity && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $iterm
    }
  }
  return $found
}

proc port_writer {net parity depth} {
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [port_repeater $inst]
    if {$kind ne ""} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
      }
      return [port_writer [$input getNet] [expr {$kind eq "inv" ? !$parity : $parity}] [expr {$depth + 1}]]
    }
    if {!$parity && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {Q Q_N}} {
      return [list $iterm]
    }
    return {}
  }
  return {}
}

# Every buffer, delay cell and inverter that a port reaches through such cells is on its path, on
# every branch. s_valid and m_ready, which have no port register, add the gates that read those
# nets and the repeaters behind the gates. Registers and macro pins end a path.
proc port_fanout {net depth seen_name} {
  upvar $seen_name seen
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set left [expr {[port_repeater $inst] ne "" ? $depth : $depth - 1}]
    set name [$inst getName]
    if {$left < 0 || ([info exists seen($name)] && $seen($name) >= $left)} continue
    if {![info exists seen($name)]} {
      lappend found $inst
    }
    set seen($name) $left
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[port_fanout [$out getNet] $left seen]
      }
    }
  }
  return $found
}

proc port_fanin {net} {
  set found {}
  while {$net ne "NULL" && [llength $found] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || [port_repeater $driver] eq ""} break
    lappend found $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

# registers and distances, south to north
set ports {}
foreach name $interface {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    port_fail "port $name has no pin"
  }
  set box [[lindex $pins 0] getBBox]
  lappend ports [list $name $bterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[llength $ports] == 0} {
  port_fail "no sample input or soft output ports in the layout"
}

set rows {}
set faults {}
set far 0
set measured 0
set farthest {}
foreach entry [lsort -real -index 3 $ports] {
  lassign $entry name bterm pin_x pin_y
  set net [$bterm getNet]
  set iterms {}
  if {$net ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT"} {
      set iterms [port_readers $net 0 0]
    } else {
      set iterms [port_writer $net 0 0]
    }
  }
  if {[llength $iterms] == 0} {
    if {$name in $registered} {
      lappend faults "$name has no register behind buffers"
      lappend rows [list $name "none found" ""]
    } else {
      lappend rows [list $name "none, feeds logic" ""]
    }
    continue
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      port_fail "[$inst getName] is not placed"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      port_fail "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $port_dbu}]
    set register "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend rows [list $name $register $distance]
    incr measured
    if {$distance > $limit} {
      incr far
    }
    if {$farthest eq {} || $distance > [lindex $farthest 2]} {
      set farthest [list $name $register $distance]
    }
  }
}
foreach name $registered {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend faults "no port $name"
  }
}
if {$measured == 0 && [llength $faults] == 0} {
  port_fail "no port registers found"
}

# path cells and distances, from each cell's centre
set path_rows {}
set path_missed {}
set path_count 0
set path_farthest {}
if {$port_paths} {
  foreach entry [lsort -real -index 3 $ports] {
    lassign $entry name bterm pin_x pin_y
    set net [$bterm getNet]
    set cells {}
    if {$net ne "NULL"} {
      if {[$bterm getIoType] eq "INPUT"} {
        array unset port_seen
        set cells [port_fanout $net [expr {$name in {s_valid m_ready} ? 1 : 0}] port_seen]
      } else {
        set cells [port_fanin $net]
      }
    }
    set worst {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        port_fail "[$inst getName] is not placed"
      }
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) +
                           abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $port_dbu}]
      set cell "[$inst getName] ([regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}])"
      incr path_count
      if {$distance > $limit} {
        lappend path_missed [list $name $cell $distance]
      }
      if {$worst eq {} || $distance > [lindex $worst 1]} {
        set worst [list $cell $distance]
      }
      if {$path_farthest eq {} || $distance > [lindex $path_farthest 2]} {
        set path_farthest [list $name $cell $distance]
      }
    }
    lappend path_rows [list $name [llength $cells] {*}$worst]
  }
  if {$path_count == 0} {
    port_fail "no cells on the port paths"
  }
}

# table
if {$standalone} {
  puts "$script_name: layout [file tail $layout], limit [format %.1f $limit] um"
  puts "  distance is Manhattan, from the pin's centre to the register's D or Q pin and to each path cell's centre"
  puts [format "  %-12s %-50s %10s" port register "distance"]
  foreach row $rows {
    lassign $row name register distance
    if {$distance eq ""} {
      puts [format "  %-12s %s" $name $register]
    } else {
      puts [format "  %-12s %-50s %7.1f um%s" $name $register $distance [expr {$distance > $limit ? "  MISSED" : ""}]]
    }
  }
  if {$port_paths} {
    puts "  path cells: every repeater on the port's net, and for s_valid and m_ready the gates that read it"
    puts [format "  %-12s %5s  %-50s %10s" port cells "farthest cell" distance]
    foreach row $path_rows {
      lassign $row name count cell distance
      if {$count == 0} {
        puts [format "  %-12s %5d" $name 0]
      } else {
        puts [format "  %-12s %5d  %-50s %7.1f um%s" $name $count $cell $distance [expr {$distance > $limit ? "  MISSED" : ""}]]
      }
    }
    foreach missed [lsort -real -decreasing -index 2 $path_missed] {
      lassign $missed name cell distance
      puts [format "  beyond the limit: %-12s %-50s %7.1f um" $name $cell $distance]
    }
  } else {
    puts "  path cells not measured (PORT_PATHS=0)"
  }
  foreach fault $faults {
    puts "$script_name: $fault"
  }
}

# verdict
set port_ok [expr {$far == 0 && [llength $path_missed] == 0 && [llength $faults] == 0}]
set parts $faults
if {$measured} {
  if {$far} {
    set summary "$far of $measured port registers beyond [format %.1f $limit] um"
  } else {
    set summary [format "%d %s within %.1f um" $measured [expr {$measured == 1 ? "port register" : "port registers"}] $limit]
  }
  lappend parts [format "%s, farthest %.1f um (%s, %s)" $summary [lindex $farthest 2] [lindex $farthest 0] [lindex $farthest 1]]
}
if {!$port_paths} {
  lappend parts "path cells not measured"
} elseif {[llength $path_missed]} {
  lappend parts [format "%d of %d path cells beyond %.1f um, farthest %.1f um (%s, %s)" [llength $path_missed] $path_count \
    $limit [lindex $path_farthest 2] [lindex $path_farthest 0] [lindex $path_farthest 1]]
} else {
  lappend parts [format "%d path cells within %.1f um, farthest %.1f um (%s, %s)" $path_count $limit \
    [lindex $path_farthest 2] [lindex $path_farthest 0] [lindex $path_farthest 1]]
}
set port_text [join $parts "; "]
if {!$standalone} {
  return
}
if {!$port_ok} {
  puts "$script_name: FAIL $port_text"
  exit 1
}
puts "$script_name: PASS $port_text"
