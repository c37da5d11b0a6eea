set block [ord::get_db_block]
set log [open $::env(ECO_REPORT) w]

# scan trunk inverters, resized in place
# the two beside the scan_clk pin carried 77 fF of the pin's 114 fF, which slowed all three trees
# in shift and the lane tree most. Smaller inverters in both trunks move the three trees earlier
# together, so the hops between them and the port budgets keep their slack.
set resize {
  ctree_scan_clk_trunk0_0 sky130_fd_sc_hd__clkinv_8
  ctree_scan_clk_trunk0_1 sky130_fd_sc_hd__clkinv_8
  ctree_scan_clk_trunk1_0 sky130_fd_sc_hd__clkinv_4
  ctree_scan_clk_trunk1_1 sky130_fd_sc_hd__clkinv_4
}

global_route -start_incremental

set touched {}
dict for {name cell} $resize {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco2: no master $cell"
  }
  set old [[$inst getMaster] getName]
  if {$old ne "sky130_fd_sc_hd__clkinv_16"} {
    error "eco2: $name is $old, not the clkinv_16 of release 1.3"
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "eco2: $name can't take $cell"
  }
  $inst setDoNotTouch $untouchable
  if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
    error "eco2: $name moved in the swap"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
  puts $log "resized $name $old -> $cell at $origin $orient"
}

# the smaller cells lie inside the old ones, so the legaliser has nothing to move
check_placement -verbose

# routing
# the pins moved with the new masters, so each net on them is routed again
set touched [lsort -unique $touched]
if {[llength $touched] != 5} {
  error "eco2: [llength $touched] nets on the resized pins, not scan_clk and the four trunk outputs"
}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -verbose 1
puts $log "nets_rerouted [llength $touched]"

check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
close $log
