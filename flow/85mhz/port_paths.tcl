# port path cells beside their pins
# repair leaves repeaters where a port's net ran when they went in, and hold repair puts its delay
# cells beside them, so a path can leave its pin by 400 um while its register stands at the pin.
# a cell more than 120 um from its pin moves to the free site nearest the cell before it toward the
# pin, which leaves 30 um of the 150 um limit to legalisation by the caller's detailed_placement.
# the flow sources its hooks inside a proc, so the procs here take what they need as arguments.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {120.0 * $dbu}]

# cells on the paths, as the port registers' measurement finds them
proc port_path_repeater {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} \
    [[$inst getMaster] getName]
}

# pairs of a cell and the cell before it toward the pin, from the pin outward
proc port_path_fanout {net depth from seen_name} {
  upvar $seen_name seen
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set left [expr {[port_path_repeater $inst] ? $depth : $depth - 1}]
    set name [$inst getName]
    if {$left < 0 || ([info exists seen($name)] && $seen($name) >= $left)} continue
    if {![info exists seen($name)]} {
      lappend found [list $inst $from]
    }
    set seen($name) $left
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[port_path_fanout [$out getNet] $left $inst seen]
      }
    }
  }
  return $found
}

proc port_path_fanin {net} {
  set found {}
  set from ""
  while {$net ne "NULL" && [llength $found] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![port_path_repeater $driver]} break
    lappend found [list $driver $from]
    set from $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

proc port_path_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# interface pins
set core [$block getCoreArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_valid|s_ready|s_data\[[0-9]+\]|m_valid|m_ready|m_data\[[0-9]+\])$} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[llength $pins] != 68} {
  utl::error FLW 975 "[llength $pins] sample-input and soft-output pins found, expected 68"
}

# free sites near the pins, by row
set window_x0 [$core xMax]
set window_y0 [$core yMax]
set window_x1 [$core xMin]
set window_y1 [$core yMin]
foreach pin $pins {
  lassign $pin bterm x y
  set window_x0 [expr {min($window_x0, $x - 2 * $reach)}]
  set window_y0 [expr {min($window_y0, $y - 2 * $reach)}]
  set window_x1 [expr {max($window_x1, $x + 2 * $reach)}]
  set window_y1 [expr {max($window_y1, $y + 2 * $reach)}]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $window_y0 || [$box yMin] >= $window_y1 || [$box xMax] <= $window_x0 || [$box xMin] >= $window_x1} continue
  dict set rows [$box yMin] [list [$box xMin] [expr {min([$box xMax], $window_x1)}] [[$row getSite] getWidth] [$row getOrient]]
  set row_height [$box dy]
}
if {![dict size $rows]} {
  utl::error FLW 976 "no rows near the sample-input and soft-output pins"
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]

proc port_path_take {taken_name rows row_height row_base x0 y0 x1 y1} {
  upvar $taken_name taken
  for {set row_y [expr {$row_base + max(0, ($y0 - $row_base) / $row_height) * $row_height}]} {$row_y < $y1} {incr row_y $row_height} {
    if {[dict exists $rows $row_y] && $row_y + $row_height > $y0} {
      lappend taken($row_y) [list $x0 $x1]
    }
  }
}

array unset taken
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} continue
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]] x0 y0 x1 y1
  }
  port_path_take taken $rows $row_height $row_base $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  port_path_take taken $rows $row_height $row_base [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free legal site nearest a point
proc port_path_site {taken_name rows row_height edge_x0 width x y} {
  upvar $taken_name taken
  set best {}
  set order [lmap row_y [dict keys $rows] {list $row_y [expr {abs($row_y + $row_height / 2.0 - $y)}]}]
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry row_y rise
    if {$best ne {} && $rise >= [lindex $best 0]} break
    lassign [dict get $rows $row_y] row_x0 row_x1 site
    set edge [expr {max($row_x0, $edge_x0)}]
    set spans [expr {[info exists taken($row_y)] ? [lsort -integer -index 0 $taken($row_y)] : {}}]
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span start end
      set left [expr {$row_x0 + int(ceil(double($edge - $row_x0) / $site)) * $site}]
      set right [expr {$row_x0 + int(floor(double(min($start, $row_x1) - $width - $row_x0) / $site)) * $site}]
      if {$right >= $left} {
        set want [expr {$row_x0 + int(round(($x - $width / 2.0 - $row_x0) / $site)) * $site}]
        set spot [expr {max($left, min($right, $want))}]
        set cost [expr {abs($spot + $width / 2.0 - $x) + $rise}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $spot $row_y]
        }
      }
      set edge [expr {max($edge, $end)}]
    }
  }
  return $best
}

# moves, from each pin outward
set moved 0
set unmoved 0
set farthest 0.0
foreach pin $pins {
  lassign $pin bterm pin_x pin_y
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    array unset seen
    set path [port_path_fanout $net [expr {[$bterm getName] in {s_valid m_ready}}] "" seen]
  } else {
    set path [port_path_fanin $net]
  }
  foreach step $path {
    lassign $step inst from
    lassign [port_path_centre $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $reach} continue
    if {[$inst getPlacementStatus] eq "FIXED"} {
      utl::warn FLW 974 "[$inst getName] on [$bterm getName]'s path is fixed [format %.0f [expr {$distance / $dbu}]] um from its pin"
      incr unmoved
      continue
    }
    # the site next to the cell before it, or the pin's own row at the core's edge
    if {$from eq ""} {
      set target [list [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]
    } else {
      set target [port_path_centre $from]
    }
    set width [[$inst getMaster] getWidth]
    set site [port_path_site taken $rows $row_height $window_x0 $width {*}$target]
    if {$site eq {}} {
      utl::warn FLW 974 "no free site for [$inst getName] near [$bterm getName]"
      incr unmoved
      continue
    }
    lassign $site cost spot row_y
    $inst setOrient [lindex [dict get $rows $row_y] 3]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
    lappend taken($row_y) [list $spot [expr {$spot + $width}]]

    # a routed net of a moved cell loses its wire, so that the router routes it again
    foreach iterm [$inst getITerms] {
      set cell_net [$iterm getNet]
      if {$cell_net ne "NULL" && [$cell_net getSigType] eq "SIGNAL" && [$cell_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$cell_net getWire]
      }
    }
    lassign [port_path_centre $inst] x y
    set now [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set farthest [expr {max($farthest, $now)}]
    utl::info FLW 973 [format "%s on %s's path moved from %.0f to %.0f um of its pin" [$inst getName] [$bterm getName] \
      [expr {$distance / $dbu}] $now]
    incr moved
  }
}
utl::info FLW 973 [format "%d port path cells moved, farthest now %.0f um from its pin, %d left" $moved $farthest $unmoved]
