# remove the placement blockages, which the GDS merge would stream as a layer of their own
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 970 "removed [llength $blockages] placement blockages"
