# BROKEN FLOORPLAN
# Turns one bank so that its pins face away from its engines, and moves one
# column port to the south edge; the floorplan check must fail on both.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {*g_tile??3??.g_bank??0??*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
set pin [lindex [[$block findBTerm {col_row[700]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 100000 0 100024 192
