# input buffers, then release 1.4's hook
# The flow's port buffering leaves some inputs on logic (pwdata[31] reached the sign-off so), and
# timing repair removed buffers that were added at placement. After the tree, every signal input
# keeps the buffer it has or gets one at its pin, and that buffer is kept from repair. The clock
# pins feed their root multiplexers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk_lane clk_fec pclk scan_clk}} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sky130_fd_sc_hd__buf_* [[$first getMaster] getName]]} {
    set_dont_touch [$first getName]
    incr kept
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name port_buffer_[incr buffered]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects [get_ports $port]] \
    -location [list 8.0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -buffer_name $name -net_name ${name}_out]
  set_dont_touch $buffer
  utl::info FLW 969 "$port buffered by [get_full_name $buffer]"
}
utl::info FLW 968 "$buffered input ports buffered, $kept buffers kept"
source $::env(FLOW_DIR)/post_cts.tcl
