# remove the density caps, which would stop the detailed placer at the taps beneath them
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 940 "released $released channel density caps"
source $::env(FLOW_DIR)/scan_stitch.tcl
