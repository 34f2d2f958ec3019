# HOLD BUFFER ROOM
# The half-empty bands beside the bank pins have done their work once global
# placement has spread the cells. The legalizer would take these partial
# blockages as lost rows, with the taps inside them, so they go now.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] >= 100} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 942 "Removed $removed hold room blockages before detailed placement"
