# density blockages
# The detailed placer takes a density blockage as a hard one, so they are removed once global placement
# and repair have spread the cells by them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
