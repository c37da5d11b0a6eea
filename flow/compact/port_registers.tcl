# port registers of the sample input and soft output interfaces, each moved beside its pin after
# global placement (review finding FR-5), where the legaliser takes it. Held there during global
# placement, they drew the soft FIFO's read multiplexers north, its word flops spread to 470 um
# and the lane tree's insertion rose to 3.86 ns at ss (runs/compact-01.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_height 2.72
set site_width 0.46
set column_x [expr {$core_x0 + 20.0}]

# the placer's timing repair buffers with inverter pairs too, so inverters pass as buffers do
proc port_register_passes {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]
}

# registers that take the net through buffers at most
proc port_register_readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[port_register_passes $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[port_register_readers [$out getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# the register that drives the net through buffers at most
proc port_register_writer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[port_register_passes $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [port_register_writer [$in getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
  }
  return {}
}

set held 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(s_valid|s_ready|s_data|m_valid|m_ready|m_data)} $port]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [port_register_readers [$bterm getNet]]
  } else {
    set registers [port_register_writer [$bterm getNet]]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
  set x $column_x
  foreach inst $registers {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + ceil([[$inst getMaster] getWidth] / double($dbu) / $site_width) * $site_width}]
    incr held
  }
}
# the specification counts 66: s_data, s_ready, m_data and m_valid
if {$held != 66} {
  utl::error FLW 970 "$held port registers found, expected 66"
}
utl::info FLW 960 "$held port registers moved beside their pins"
