set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_layer met3
set pitch 2.72

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# groups in the spine's order from the south. clk_lane stands level with the middle of the lane's
# logic so that its tree reaches north and south alike, and scan_clk lands near the lane's root mux.
set first_pin 760.0
set group_gap 12.0
set groups [list \
  lane   [list clk_lane rst_n] \
  sample [concat s_valid s_ready [bits s_data 32]] \
  soft   [concat m_valid m_ready [bits m_data 32]] \
  fec    [list clk_fec] \
  apb    [concat [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] pready pslverr presetn] \
  pclk   [list pclk] \
  test   [concat test_mode scan_en scan_clk [bits scan_in 16] [bits scan_out 16]] \
]

set rows {}
set placed 0
set y $first_pin
foreach {group ports} $groups {
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 902 "the design has no port $port"
    }
    place_pin -pin_name $port -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend rows [list [incr placed] $port $group west $pin_layer \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + $group_gap}]
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 903 "ports left without a pin: $unplaced"
}

# pin file for the spine
set pin_file [file join $::env(RESULTS_DIR) demod_lane.pins.csv]
set out [open $pin_file w]
puts $out "order,port,group,edge,layer,x_um,y_um"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
utl::info FLW 904 "placed $placed pins on the west edge, order written to $pin_file"
