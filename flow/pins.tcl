# every pin on the west edge, in the spine's tap order from the south, and the pin file for the spine

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_layer met3
set pitch 4.08

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# groups from the south: the first pin's height and the ports in order; the sample and soft output
# pins face row A (u_intake_buf, and the FIFO beside u_sym), the APB group lies north of row D
# with its pclk logic, and the test pins end at the north corner with scan_clk
set groups [list \
  lane   40.0   [list clk_lane rst_n] \
  sample 60.0   [concat s_valid s_ready [bits s_data 32]] \
  soft   260.0  [concat m_valid m_ready [bits m_data 32]] \
  fec    410.0  [list clk_fec] \
  apb    2060.0 [concat [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] pready pslverr presetn] \
  pclk   2420.0 [list pclk] \
  test   [expr {$die_top - 180.0}] [concat test_mode scan_en [bits scan_in 16] [bits scan_out 16]] \
  scan   [expr {$die_top - 30.0}] [list scan_clk] \
]

set rows {}
set placed 0
set last_y 0.0
foreach {group start ports} $groups {
  if {$start < $last_y + $pitch} {
    utl::error FLW 901 "pin group $group at $start um overlaps the group below it"
  }
  set y $start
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
    set last_y $y
    set y [expr {$y + $pitch}]
  }
}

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

set pin_file [file join $::env(RESULTS_DIR) demod_lane.pins.csv]
set out [open $pin_file w]
puts $out "order,port,group,edge,layer,x_um,y_um"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
utl::info FLW 904 "placed $placed pins on the west edge, order written to $pin_file"
