# one line a check
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}
proc near {a b tol} {
  expr {abs($a - $b) <= $tol}
}

# outline variant
set outline base
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
  set outline $::env(CHECK_OUTLINE)
}
switch -- $outline {
  base {
    set start_window {43 47}
    set placed_max 68
  }
  compact {
    set start_window {59 64}
    set placed_max 66
    set limits_file [file join [file dirname [info script]] .. signoff demod_lane_compact.limits.toml]
  }
  respin {
    set start_window {72 76}
    set placed_max 78
    set limits_file [file join [file dirname [info script]] .. signoff demod_lane_respin.limits.toml]
  }
  default {
    puts "check_floorplan: ERROR CHECK_OUTLINE is '$outline', not base, compact or respin"
    exit 1
  }
}
if {$outline ne "base" && [info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  set limits_file $::env(CHECK_LIMITS)
}
# least channel below each row and above row D, and the band for row D's top edge
set channel_min {60 60 60 60}
set north_min 60
set row_d_band {1850 2050}
if {$outline eq "respin"} {
  set channel_min {48 57.9 57.9 57.9}
  set north_min 20
  set row_d_band {1800 1870}
}
if {[info exists ::env(CHECK_START_UTILIZATION)] && $::env(CHECK_START_UTILIZATION) ne ""} {
  set start_window $::env(CHECK_START_UTILIZATION)
}
if {[info exists ::env(CHECK_PLACED_UTILIZATION)] && $::env(CHECK_PLACED_UTILIZATION) ne ""} {
  set placed_max $::env(CHECK_PLACED_UTILIZATION)
}
if {[llength $start_window] != 2 || ![string is double -strict [lindex $start_window 0]] ||
    ![string is double -strict [lindex $start_window 1]] || ![string is double -strict $placed_max]} {
  puts "check_floorplan: ERROR utilization windows '$start_window' and '$placed_max' are not percentages"
  exit 1
}

source [file join [file dirname [info script]] outline_goals.tcl]

# placed layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$outline eq "base"} {
  verdict outline [expr {[near [expr {$die_h / $die_w}] 2.0 0.02]}] \
    [format "die %.2f x %.2f um, height/width %.3f (2:1, long edge west)" $die_w $die_h [expr {$die_h / $die_w}]]
} else {
  set goals [outline_goals $limits_file]
  set wanted {die_area_um2 max die_width_um max core_aspect min}
  set missing [lmap {figure bound} $wanted {if {[dict exists $goals $figure $bound]} continue; set figure}]
  if {[llength $missing]} {
    verdict outline 0 "no $missing goal in [file tail $limits_file]"
  } else {
    set die_area [expr {$die_w * $die_h}]
    set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
    verdict outline [expr {$die_area <= [dict get $goals die_area_um2 max] && $die_w <= [dict get $goals die_width_um max] &&
                           $aspect >= [dict get $goals core_aspect min]}] \
      [format "die %.2f x %.2f um = %.0f um2 (at most %s um wide and %s um2), core height/width %.3f (at least %s, long edge west)" \
        $die_w $die_h $die_area [dict get $goals die_width_um max] [dict get $goals die_area_um2 max] $aspect \
        [dict get $goals core_aspect min]]
  }
}

# utilization at the start and after placement
set macro_area 0.0
set cell_area 0.0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    incr taps
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(CHECK_SYNTH_AREA)] && $::env(CHECK_SYNTH_AREA) ne ""} {
  set start [expr {$::env(CHECK_SYNTH_AREA) / $core_area}]
  lassign $start_window low high
  set wanted [expr {$outline eq "base" ? "45%" : "$low-$high%"}]
  verdict start_utilization [expr {100 * $start >= $low && 100 * $start <= $high}] \
    [format "%.1f%% of the core: %.0f um2 of synthesised cells and macros (%s wanted)" [expr {100 * $start}] $::env(CHECK_SYNTH_AREA) $wanted]
} else {
  verdict start_utilization 0 "no synthesis area given (CHECK_SYNTH_AREA)"
}
set now [expr {($cell_area + $macro_area) / $core_area}]
verdict placed_utilization [expr {100 * $now <= $placed_max}] \
  [format "%.1f%% of the core with macros (at most %s%% routes on met1 to met4)" [expr {100 * $now}] $placed_max]
verdict taps [expr {$taps > 0}] "$taps tap cells"

# macro orientation, grid and edges
set rows {A u_intake_buf u_sym B u_ffw_dl128 u_ffi_dl128 C u_ffw_dl64 u_ffi_dl64 D u_spec u_coef}
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set boxes {}
set ok 1
set text {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] ne "R0"} {
    set ok 0
    lappend text "$name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set ok 0
    lappend text "$name is [$inst getPlacementStatus]"
  }
  set off [expr {fmod($y1 - 0.8 + 1e-6, 6.9)}]
  if {$off > 0.01 && $off < 6.89} {
    set ok 0
    lappend text [format "%s top %.3f is not 0.8 above a 6.9 um multiple" $name $y1]
  }
  if {[[$inst getBBox] xMin] % 5 || [[$inst getBBox] yMin] % 5} {
    set ok 0
    lappend text "$name is off the 5 nm grid"
  }
  if {$x0 < $core_x0 + 14 || $y0 < $core_y0 + 14 || $x1 > $core_x1 - 14 || $y1 > $core_y1 - 14} {
    set ok 0
    lappend text "$name within 14 um of a core edge"
  }
  dict set boxes $name [list $x0 $y0 $x1 $y1]
}
verdict macro_legal $ok [expr {$ok ? "[llength $macros] macros R0, fixed, tops on the 6.9 um grid, 14 um clear of the core edges" : [join $text "; "]}]

# macro spacing
set names [dict keys $boxes]
set ok 1
set text {}
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < 14} {
      set ok 0
      lappend text "[lindex $names $i] and [lindex $names $j] are [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
verdict macro_spacing $ok [expr {$ok ? "no two macros closer than 14 um" : [join $text "; "]}]

# macro rows and channels
proc macro_box {boxes wrapper} {
  dict for {name box} $boxes {
    if {[string match "${wrapper}.*" $name] || [string match "${wrapper}/*" $name]} {
      return $box
    }
  }
  return {}
}
set ok 1
set text {}
set below $core_y0
foreach {row west east} $rows least $channel_min {
  set wb [macro_box $boxes $west]
  set eb [macro_box $boxes $east]
  if {$wb eq {} || $eb eq {}} {
    set ok 0
    lappend text "row $row lacks $west or $east"
    continue
  }
  lassign $wb wx0 wy0 wx1 wy1
  lassign $eb ex0 ey0 ex1 ey1
  if {$wx1 > $ex0} {
    set ok 0
    lappend text "row $row: $west is not west of $east"
  }
  if {$ex0 - $wx1 < 40} {
    lappend text [format "row %s: %.1f um between the macros (40 wanted)" $row [expr {$ex0 - $wx1}]]
    set ok 0
  }
  if {$core_x1 - $ex1 < 40} {
    lappend text [format "row %s: %.1f um east of %s (40 wanted)" $row [expr {$core_x1 - $ex1}] $east]
    set ok 0
  }
  set bottom [expr {min($wy0, $ey0)}]
  if {$bottom - $below < $least - 0.005} {
    lappend text [format "row %s: %.1f um channel below it (%s wanted)" $row [expr {$bottom - $below}] $least]
    set ok 0
  }
  set below [expr {max($wy1, $ey1)}]
}
if {$ok && $core_y1 - $below < $north_min} {
  set ok 0
  lappend text [format "%.1f um above row D (%s wanted)" [expr {$core_y1 - $below}] $north_min]
}
verdict macro_rows $ok [expr {$ok ? [format "rows A to D from the south, channels of at least %s um below the rows and %s um above row D, 40 um beside macros; row D tops out at %.1f um" [join $channel_min /] $north_min $below] : [join $text "; "]}]
lassign $row_d_band row_d_low row_d_high
verdict row_d_top [expr {$below >= $row_d_low && $below <= $row_d_high}] [format "row D top edge at %.1f um (%s to %s um, so lane logic stays within reach of clk_lane)" $below $row_d_low $row_d_high]

# pin side, layer and order
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}
set order [concat clk_lane rst_n s_valid s_ready [bits s_data 32] m_valid m_ready [bits m_data 32] clk_fec \
  [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] pready pslverr presetn pclk \
  test_mode scan_en scan_clk [bits scan_in 16] [bits scan_out 16]]
set found {}
set ok 1
set text {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set ok 0
    lappend text "[$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] != [$die xMin]} {
    set ok 0
    lappend text "[$bterm getName] is not on the west edge"
  }
  if {[$layer getName] ne "met3"} {
    set ok 0
    lappend text "[$bterm getName] is on [$layer getName]"
  }
  lappend found [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed_order [lmap pin [lsort -integer -index 1 $found] {lindex $pin 0}]
if {$placed_order ne $order} {
  set ok 0
  set at 0
  while {[lindex $placed_order $at] eq [lindex $order $at]} {
    incr at
  }
  lappend text "order differs at position [expr {$at + 1}]: [lindex $placed_order $at] where [lindex $order $at] belongs"
}
verdict pins $ok [expr {$ok ? "[llength $found] pins on the west edge, met3, in tap order from clk_lane to scan_clk" : [join [lrange $text 0 4] "; "]}]

# supply connections
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $sig} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open] == 0}] [expr {[llength $open] ? "[llength $open] supply pins open, such as [lrange $open 0 2]" : "every supply pin on its supply net"}]

# grid layers
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # rails and straps, not via pads
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict grid_layers [expr {$grid_layers eq {met1 met4 met5}}] "grid wires on $grid_layers (met1 met4 met5 wanted)"

# signal routing layers
# make reads the flow's settings, so that an included file and a later override count as they do
# in the flow. The recipe sees only exported variables.
set rule "check_floorplan_layers:\n\t@echo \"\$\$MIN_ROUTING_LAYER \$\$MAX_ROUTING_LAYER\""
if {[catch {exec -ignorestderr env -u MIN_ROUTING_LAYER -u MAX_ROUTING_LAYER -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
              make --no-print-directory -s -f $::env(CHECK_CONFIG) -f - check_floorplan_layers << $rule} layers]} {
  set layers "none ($layers)"
}
set route [read [open $::env(CHECK_ROUTE)]]
set ok [expr {$layers eq "met1 met4" &&
              [regexp {set_routing_layers -signal \$::env\(MIN_ROUTING_LAYER\)-\$::env\(MAX_ROUTING_LAYER\)} $route]}]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
      lappend high [$net getName]
      break
    }
  }
}
verdict routing_layers [expr {$ok && [llength $high] == 0}] [expr {[llength $high] ? "signal wires above met4 on [lrange $high 0 2]" : ($ok ? "the flow routes signals on met1 to met4" : "flow settings do not hold signals to met1-met4 (make reads '$layers')")}]

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc tree_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      switch -- [$bterm getName] {
        clk_lane { return lane }
        clk_fec { return fec }
        pclk { return apb }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}
# next cell on a scan path
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    return buf
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return inv
  }
  return ""
}
proc is_buffer {inst} {
  expr {[repeater $inst] eq "buf"}
}
proc scan_next {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set found {}
  set nets [list [list $net 0]]
  for {set hops 0} {$hops < 64 && [llength $nets]} {incr hops} {
    set further {}
    foreach pair $nets {
      lassign $pair net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [repeater $inst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [[$inst getMaster] getName]]) ||
            ($pin eq "A" && [string match scan_out_gate* [$inst getName]])} {
          lappend found [expr {$parity ? "INVERTED" : $inst}]
        } elseif {$kind ne ""} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [list [$out getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
            }
          }
        }
      }
    }
    set nets $further
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return [expr {[llength $found] ? "MANY" : "NULL"}]
}

# port through buffers
proc port_behind {net port} {
  for {set hops 0} {$hops < 16} {incr hops} {
    if {$port in [lmap b [$net getBTerms] {$b getName}]} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}
proc port_before {net port} {
  for {set hops 0} {$hops < 16} {incr hops} {
    if {$port in [lmap b [$net getBTerms] {$b getName}]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(s?e?df[a-z]*)_} $master -> kind]} {
    dict set flops [$inst getName] $kind
  }
}
set plain [lmap {name kind} $flops {if {[string match s* $kind]} continue; set name}]
verdict scan_flops [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] flops without scan, such as [lrange $plain 0 2]" : "[dict size $flops] flops, all scan flops"}]

set rank {lane 0 fec 1 apb 2}
set seen {}
set ok 1
set text {}
set lengths {}
set latches 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set ok 0
    lappend text "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set tree ""
  set previous NULL
  set ended 0
  while {!$ended} {
    set cell [scan_next $net]
    if {$cell in {NULL MANY INVERTED}} {
      set ok 0
      lappend text "chain $chain breaks after $length flops ($cell)"
      break
    }
    set master [[$cell getMaster] getName]
    if {[string match *dlxtn* $master]} {
      set launch [tree_of [[$cell findITerm GATE_N] getNet]]
      set next [scan_next [[$cell findITerm Q] getNet]]
      if {$next in {NULL MANY INVERTED} || ![dict exists $flops [$next getName]]} {
        set ok 0
        lappend text "chain $chain: lockup [$cell getName] feeds no flop"
        break
      }
      set capture [tree_of [[$next findITerm CLK] getNet]]
      if {$launch ne $tree || $capture eq $tree} {
        set ok 0
        lappend text "chain $chain: lockup [$cell getName] on $launch between $tree and $capture"
      }
      incr latches
      set net [[$cell findITerm Q] getNet]
      set previous $cell
      continue
    }
    if {[string match scan_out_gate* [$cell getName]]} {
      if {![port_behind [[$cell findITerm X] getNet] "scan_out\[$chain\]"]} {
        set ok 0
        lappend text "chain $chain: [$cell getName] does not drive scan_out\[$chain\]"
      }
      if {![port_before [[$cell findITerm B] getNet] test_mode]} {
        set ok 0
        lappend text "chain $chain: [$cell getName] is not gated by test_mode"
      }
      set ended 1
      # a chain must not end on a synchroniser's first stage, which shows as a Q that feeds one D
      # besides the output gate, of a flop on the same tree. A crossing's held source register
      # (APB data into the lane) also feeds one D, but on the other side's tree.
      if {$previous ne "NULL" && [dict exists $flops [$previous getName]]} {
        set loads {}
        foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $cell} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
            [tree_of [[$previous findITerm CLK] getNet]] eq [tree_of [[[[lindex $loads 0] getInst] findITerm CLK] getNet]]} {
          set ok 0
          lappend text "chain $chain ends on [$previous getName], which feeds only [[[lindex $loads 0] getInst] getName]/D"
        }
      }
      continue
    }
    if {![dict exists $flops [$cell getName]]} {
      set ok 0
      lappend text "chain $chain reaches [$cell getName] ($master)"
      break
    }
    if {[dict exists $seen [$cell getName]]} {
      set ok 0
      lappend text "chain $chain meets [$cell getName] a second time"
      break
    }
    dict set seen [$cell getName] $chain
    set flop_tree [tree_of [[$cell findITerm CLK] getNet]]
    if {$tree ne "" && $flop_tree ne $tree} {
      if {$previous eq "NULL" || ![string match *dlxtn* [[$previous getMaster] getName]]} {
        set ok 0
        lappend text "chain $chain passes from $tree to $flop_tree at [$cell getName] without a lockup latch"
      }
      if {[dict get $rank $flop_tree] < [dict get $rank $tree]} {
        set ok 0
        lappend text "chain $chain passes from $tree back to $flop_tree (late tree first)"
      }
    }
    set tree $flop_tree
    set previous $cell
    incr length
    set net [[$cell findITerm Q] getNet]
  }
  lappend lengths $length
}
set missing [expr {[dict size $flops] - [dict size $seen]}]
if {$missing} {
  set ok 0
  lappend text "$missing scan flops in no chain"
}
verdict scan_chains $ok [expr {$ok ? "16 chains of [join $lengths /] flops, $latches lockup latches, every flop once" : [join [lrange $text 0 4] "; "]}]

# scan enable tree
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set gates_reached 0
set inverted 0
set widest 0
set depth 0
while {[llength $nets] && $depth < 40} {
  set next {}
  foreach pair $nets {
    lassign $pair net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        if {[string match *sdlclkp* $master]} {
          incr gates_reached
        } else {
          incr reached
        }
        if {$parity} {
          incr inverted
        }
      } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master -> kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {[string match *inv* $kind] ? !$parity : $parity}]]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
set scan_count [llength [lmap {name kind} $flops {if {![string match s* $kind]} continue; set name}]]
# From release 1.3 on, the clock gates' test enable is scan_en itself. Release 1.2's gates take
# test_mode | scan_en, so the base counts its gates but does not require them.
set gate_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *sdlclkp*]]
set gates_text ""
if {$gates_reached || $outline ne "base"} {
  set gates_text " and $gates_reached of $gate_count clock gates' test enables"
}
set ok [expr {$reached == $scan_count && $inverted == 0 && $widest <= 64 &&
              ($outline eq "base" || $gates_reached == $gate_count)}]
verdict scan_enable $ok \
  "scan_en reaches $reached of $scan_count scan enables$gates_text ($inverted inverted) through $depth levels, at most $widest loads a net"

# port registers
if {$outline ne "base"} {
  source [file join [file dirname [info script]] port_registers.tcl]
  verdict port_registers $port_ok $port_text
}

puts [expr {$failures == 0 ? "check_floorplan: all checks passed" :
             $failures == 1 ? "check_floorplan: 1 check failed" : "check_floorplan: $failures checks failed"}]
exit [expr {$failures ? 1 : 0}]
