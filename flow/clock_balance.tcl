# balancing of the built clock trees, by their own timing: sourced by the clock tree step (placed
# wires) and by the ECO (extracted wires). Each branch below a root mux (an engine gate or the
# stand-in) that ends early gets delay cells between its gate and its top driver; then each hub
# that ends early in its branch by over one and a half times the tolerance is made slower by a
# smaller inverter. The clk_fec and pclk trees, which end well before the lane tree, get delay at
# their root as far as their own insertion limit allows: in shift their port registers are timed
# against scan_clk's mean arrival, which the lane tree sets, and the output hold that this asks
# of them at the fast corner would otherwise need hold buffers that the functional output budget
# at the slow corner has no room for.

global clock_pads clock_hub_sizes clock_roots hub_pad_least

# delay cells for branches, longest first, with their delay in ns at the slow corner driving a
# top driver beside them (about 0.04 pF), as the balancing rounds of run cts-05 measured them; the
# stronger variants keep the top driver's input edge sharp. A clkbuf_2 there took 0.42 ns, not
# the 0.25 it was taken for, and pushed its branch past the others, so clkbuf_8 is the short step.
set clock_pads {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.72
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.60
  sky130_fd_sc_hd__clkbuf_4        0.37
  sky130_fd_sc_hd__clkbuf_8        0.20
}
# hubs take only the delay cells down to this delay (ns): a weaker cell before a hub inverter
# slows the hub's own edge by more than the table says
set hub_pad_least 0.3
# hub inverters from fast to slow: one step adds 0.13 to 0.21 ns at the slow corner (0.25 pF)
set clock_hub_sizes {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_6
}
set clock_roots {
  lane u_clk_rst.u_mux_lane.u_cell clk_lane
  fec  u_clk_rst.u_mux_fec.u_cell  clk_fec
  apb  u_clk_rst.u_mux_pclk.u_cell pclk
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE}} {
      return $iterm
    }
  }
  return NULL
}

# latest arrival, in ns, of the clock's rising edge at a pin, at the slow corner
proc balance_arrival {iterm clock corner} {
  set latest ""
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# the clock cells below an instance, and the latest arrival at the sinks below it
proc balance_walk {inst clock corner} {
  global balance_end balance_children
  set latest 0.0
  set children {}
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match ctree_* [$load getName]] || [string match *sdlclkp* [[$load getMaster] getName]]} {
      lappend children $load
      set latest [expr {max($latest, [balance_walk $load $clock $corner])}]
    } else {
      set time [balance_arrival $iterm $clock $corner]
      if {$time ne ""} {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  set balance_end($inst) $latest
  set balance_children($inst) $children
  return $latest
}

proc balance_new_pad {cell top} {
  global balance_pad_count
  set block [ord::get_db_block]
  unset_dont_touch [$top getName]
  set input [balance_input $top]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [$top getName]_pad[incr balance_pad_count]]
  set net [$input getNet]
  set out [odb::dbNet_create $block [$pad getName]_out]
  $out setSigType CLOCK
  $input disconnect
  $input connect $out
  [balance_output $pad] connect $out
  [balance_input $pad] connect $net
  lassign [$top getLocation] x y
  $pad setLocation [expr {$x - 6000}] $y
  $pad setPlacementStatus PLACED
  set_dont_touch [list [$pad getName] [$top getName]]
  return $pad
}

proc balance_remove_pad {pad} {
  set net [[balance_output $pad] getNet]
  set driver [[balance_input $pad] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    unset_dont_touch [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $driver
    set_dont_touch [[$iterm getInst] getName]
  }
  unset_dont_touch [$pad getName]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# one round: returns the number of cells changed. A fresh round chooses each branch's delay cells
# again from the time the branch would end without them; a later one only adds to them, since the
# table's delays are those of one load and the cells' own nets have no extracted wires yet.
proc clock_balance {corner least {fresh 1}} {
  global clock_roots clock_pads clock_hub_sizes balance_end balance_children hub_pad_least
  set block [ord::get_db_block]
  set changed 0
  foreach {tree name clock} $clock_roots {
    set mux [$block findInst $name]
    balance_walk $mux $clock $corner
    set heads $balance_children($mux)

    # branches: the pads between each head and its top driver are chosen again from the time the
    # branch would end without them
    if {[llength $heads] > 1} {
      set bare {}
      foreach head $heads {
        set pads {}
        set at [lindex $balance_children($head) 0]
        while {[string match *_pad* [$at getName]]} {
          lappend pads $at
          set at [lindex $balance_children($at) 0]
        }
        set start [balance_arrival [balance_input [lindex [concat $pads $at] 0]] $clock $corner]
        set stop [balance_arrival [balance_input $at] $clock $corner]
        dict set bare $head [list [expr {$balance_end($head) - ($stop - $start)}] $pads $at]
        if {[llength $pads]} {
          utl::info FLW 963 [format "%s: delay cells %s take %.3f ns" [$head getName] \
            [lmap pad $pads {[$pad getMaster] getName}] [expr {$stop - $start}]]
        }
      }
      # the target is the latest branch as it would end without delay cells, so that no branch
      # padded too far sets it; cells are chosen to fall short of it rather than pass it
      set target [tcl::mathfunc::max {*}[lmap {head record} $bare {lindex $record 0}]]
      dict for {head record} $bare {
        lassign $record end pads top
        if {!$fresh} {
          set end $balance_end($head)
          # a branch that its cells carried past the target gets a shorter cell next to its top
          # driver, or none, where that lands it nearer the target: a cell's delay there varies
          # with the top driver's load and wire, so the table's delays are scaled by what the
          # cell in place takes
          if {[llength $pads] && $end - $target > $least} {
            set last [lindex $pads end]
            set name [[$last getMaster] getName]
            set delay [expr {[balance_arrival [balance_input $top] $clock $corner] - \
              [balance_arrival [balance_input $last] $clock $corner]}]
            if {[dict exists $clock_pads $name] && $delay > 0} {
              set scale [expr {$delay / [dict get $clock_pads $name]}]
              set best [list [expr {$end - $target}] $name]
              foreach {cell cell_delay} [concat $clock_pads {none 0.0}] {
                set error [expr {abs($end - $delay + $cell_delay * $scale - $target)}]
                if {$error < [lindex $best 0]} {
                  set best [list $error $cell]
                }
              }
              set cell [lindex $best 1]
              if {$cell ne $name} {
                utl::info FLW 965 [format "%s: %s in place of %s in the branch of %s, which ended %.3f ns past %.3f" \
                  $tree $cell $name [$head getName] [expr {$end - $target}] $target]
                if {$cell eq "none"} {
                  balance_remove_pad $last
                } else {
                  unset_dont_touch [$last getName]
                  replace_cell [$last getName] $cell
                  set_dont_touch [$last getName]
                }
                incr changed
                continue
              }
            }
          }
          set top [lindex [concat $pads $top] 0]
          set pads {}
        }
        set need [expr {$target - $end}]
        set cells {}
        foreach {cell delay} $clock_pads {
          while {$need - $delay > -$least / 2 && $need > $least} {
            lappend cells $cell
            set need [expr {$need - $delay}]
          }
        }
        set now [lmap pad $pads {[$pad getMaster] getName}]
        if {$fresh && $end == $target} {
          utl::info FLW 964 [format "%s: branch of %s ends latest, at %.3f ns" $tree [$head getName] $end]
        }
        if {$now eq [lreverse $cells] || $now eq $cells || (!$fresh && ![llength $cells])} continue
        foreach pad $pads {
          balance_remove_pad $pad
        }
        foreach cell $cells {
          balance_new_pad $cell $top
        }
        incr changed [expr {[llength $pads] + [llength $cells]}]
        utl::info FLW 960 [format "%s: branch of %s ends at %.3f ns without delay cells, of %.3f: %s" $tree \
          [$head getName] $end $target [expr {[llength $cells] ? [join $cells] : "none"}]]
      }
    }

    # hubs: one that ends early in its branch by more than least gets a smaller inverter
    balance_walk $mux $clock $corner
    foreach head $balance_children($mux) {
      set branch_end $balance_end($head)
      set front $balance_children($head)
      while {[llength $front]} {
        set next {}
        foreach inst $front {
          # a word or port gate stands at the hub level and is balanced as a hub
          set hub_like [expr {[string match *_hub_* [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]}]
          if {$hub_like && ![string match *_pad* [$inst getName]]} {
            set need [expr {$branch_end - $balance_end($inst)}]
            # a hub far ahead of its branch gets delay cells first, the rest by its size
            foreach {cell delay} $clock_pads {
              if {$delay < $hub_pad_least} continue
              while {$need - $delay > -$least / 2} {
                balance_new_pad $cell $inst
                set need [expr {$need - $delay}]
                incr changed
              }
            }
            set master [[$inst getMaster] getName]
            set size [lsearch $clock_hub_sizes $master]
            if {$need > 1.5 * $least && $size >= 0 && $size < [llength $clock_hub_sizes] - 1} {
              unset_dont_touch [$inst getName]
              replace_cell [$inst getName] [lindex $clock_hub_sizes [expr {$size + 1}]]
              set_dont_touch [$inst getName]
              incr changed
            }
          } else {
            lappend next {*}$balance_children($inst)
          }
        }
        set front $next
      }
    }
  }
  return $changed
}

proc clock_balance_report {corner} {
  global clock_roots balance_end balance_children
  set block [ord::get_db_block]
  foreach {tree name clock} $clock_roots {
    set mux [$block findInst $name]
    balance_walk $mux $clock $corner
    set ends [lmap head $balance_children($mux) {set balance_end($head)}]
    set hubs {}
    set front $balance_children($mux)
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        if {[string match *_hub_* [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
          lappend hubs $balance_end($inst)
        } else {
          lappend next {*}$balance_children($inst)
        }
      }
      set front $next
    }
    utl::info FLW 961 [format "%s: branches end from %.3f to %.3f ns, hubs from %.3f to %.3f ns (%s)" $tree \
      [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] [tcl::mathfunc::min {*}$hubs] \
      [tcl::mathfunc::max {*}$hubs] $corner]
    foreach head $balance_children($mux) {
      if {$balance_end($head) == [tcl::mathfunc::max {*}$ends] && [llength $ends] > 1} {
        utl::info FLW 966 [format "%s: latest branch %s (%s)" $tree [$head getName] \
          [join [lmap child $balance_children($head) {$child getName}]]]
      }
    }
  }
}

# the small trees closer to the lane tree in shift: delay at the root of each, at most up to limit
# less margin (ns, slow corner, scan_clk)
proc clock_balance_trees {corner limit margin least} {
  global clock_roots clock_pads balance_end balance_children
  set block [ord::get_db_block]
  set means {}
  foreach {tree name clock} $clock_roots {
    set mux [$block findInst $name]
    set times {}
    set front [list $mux]
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [[[balance_output $inst] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          if {[string match ctree_* [$load getName]] || [string match *sdlclkp* [[$load getMaster] getName]]} {
            lappend next $load
          } else {
            set time [balance_arrival $iterm scan_clk $corner]
            if {$time ne ""} {
              lappend times $time
            }
          }
        }
      }
      set front $next
    }
    dict set means $tree [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] $mux]
  }
  set lane_mean [lindex [dict get $means lane] 0]
  set changed 0
  dict for {tree record} $means {
    if {$tree eq "lane"} continue
    lassign $record mean latest mux
    set need [expr {min($lane_mean - $mean, $limit - $margin - $latest)}]
    set top [lindex [[[balance_output $mux] getNet] getITerms] 0]
    foreach iterm [[[balance_output $mux] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set top [$iterm getInst]
      }
    }
    set cells {}
    foreach {cell delay} $clock_pads {
      while {$need - $delay > 0 && $need > $least} {
        lappend cells $cell
        set need [expr {$need - $delay}]
      }
    }
    foreach cell $cells {
      set top [balance_new_pad $cell $top]
      incr changed
    }
    utl::info FLW 962 [format "%s tree in shift: mean %.3f, latest %.3f ns against the lane mean %.3f: %s" $tree \
      $mean $latest $lane_mean [expr {[llength $cells] ? [join $cells] : "no delay"}]]
  }
  return $changed
}
