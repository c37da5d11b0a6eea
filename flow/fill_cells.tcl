# ahead of the filler cells: the placement blockages (the reach limit of the lane logic) have done
# their work, and the GDS merge would stream them as a layer of their own
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 970 "removed [llength $blockages] placement blockages"
