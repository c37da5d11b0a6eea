set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

# macro rows from the south, west then east
set rows {
  A u_intake_buf u_sym
  B u_ffw_dl128  u_ffi_dl128
  C u_ffw_dl64   u_ffi_dl64
  D u_spec       u_coef
}

# channels in um. Rows B and C (397.5 um) then stand exactly 66 steps of 6.9 um apart, and row D
# takes the next step above 57.9 um.
set channel_south 48.0
set channel_rows 57.9
set channel_north_min 20.0
set channel_middle 200.0
set channel_east 40.0

# channel density caps in percent
set channel_density 10
set row_channel_density 40
set mouth_length 120.0

# macro top edges 0.8 um above a multiple of 6.9 um, where their met4 pins meet the tracks
set top_grid 6.9
set top_offset 0.8

proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[string match "${wrapper}.*" [$inst getName]] || [string match "${wrapper}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 990 "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_um {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_down {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}
}

set placed 0
set row_gaps {}
set below [expr {$core_y0 + $channel_south}]
foreach {row west east} $rows {
  set west_inst [find_macro $block $west]
  set east_inst [find_macro $block $east]
  lassign [size_um $west_inst $dbu] west_w west_h
  lassign [size_um $east_inst $dbu] east_w east_h
  set height [expr {max($west_h, $east_h)}]

  # lowest top edge on the 6.9 um grid that keeps the channel below the row
  set top [expr {ceil(($below + $height - $top_offset) / $top_grid - 1e-9) * $top_grid + $top_offset}]

  set east_x [snap_down [expr {$core_x1 - $channel_east - $east_w}] $site_width $core_x0]
  set west_x [snap_down [expr {$east_x - $channel_middle - $west_w}] $site_width $core_x0]

  foreach inst [list $west_inst $east_inst] x [list $west_x $east_x] h [list $west_h $east_h] {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $h}]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
  }
  utl::info FLW 991 [format "row %s: %s at x %.2f, %s at x %.2f, top edge %.2f um" \
    $row $west $west_x $east $east_x $top]
  if {$row ne "A"} {
    lappend row_gaps [expr {max($west_x, $previous_west_x)}] $previous_top [expr {$top - $height}]
  }
  set previous_west_x $west_x
  set previous_top $top
  set below [expr {$top + $channel_rows}]
}

# the north channel reaches row D's read ports
if {$previous_top + $channel_north_min > $core_y1 + 1e-6} {
  utl::error FLW 992 [format "row D tops out at %.2f um, less than %.1f um below the core's edge" \
    $previous_top $channel_north_min]
}
lappend row_gaps $previous_west_x $previous_top $core_y1
utl::info FLW 993 [format "north channel %.2f um" [expr {$core_y1 - $previous_top}]]

# density caps on the wiring channels, lowest at the row mouths
set middle_x0 [expr {$west_x + $west_w}]
set middle_x1 $east_x
set rows_y0 [expr {$core_y0 + $channel_south}]
create_blockage -region [list [expr {$east_x + $east_w}] $rows_y0 $core_x1 $core_y1] -max_density $channel_density
create_blockage -region [list $core_x0 $core_y0 $core_x1 $rows_y0] -max_density $row_channel_density
foreach {x0 y0 y1} $row_gaps {
  set west_mouth [expr {$x0 + $mouth_length / 2}]
  create_blockage -region [list $west_mouth $y0 $middle_x0 $y1] -max_density $row_channel_density
  create_blockage -region [list $middle_x1 $y0 [expr {$east_x + $east_w}] $y1] -max_density $row_channel_density
  create_blockage -region [list $x0 $y0 $west_mouth $y1] -max_density $channel_density
}

set macros [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]]
if {$placed != $macros} {
  utl::error FLW 994 "placed $placed macros of $macros"
}
