# after global placement: the channels' density caps have done their work and would stop the
# detailed placer at the taps beneath them, so they go; then the scan chains are stitched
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
