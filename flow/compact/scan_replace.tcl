# the observation flops kept through the removal of dead logic are freed, then release 1.4's scan
# swap runs, which makes each flop anew
global kept_observers
foreach name $kept_observers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
source $::env(FLOW_DIR)/scan_replace.tcl
