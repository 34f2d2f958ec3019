# CLOCK WIRES
# Clock nets route on M4 to M6, their trunks on M5. The platform estimates clock wires at the
# resistance of the thin layers (51 mohm/um against 19 on M5), which makes the tree deeper than
# it needs to be.
set_wire_rc -clock -layer M5

# TREE CELLS
# Strong low-Vt buffers keep the tree shallow. The root gate's subtree of about 1,700 registers
# is the deepest branch, so every level saved there is time given back to its enable.
set_cts_config -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# ROOT GATE AND ITS ENABLE REGISTER
# The root gate stays where the placer put it, at the middle of its registers, and the register
# that drives its enable is moved beside it, so the enable is one short wire and one OR gate.
# That register also takes ports, so it has to stay a leaf of the tree at the mean arrival like
# every other port register; it cannot be clocked early from the gate's own branch.
set block [ord::get_db_block]
set gates [get_cells -hierarchical u_root_gate*]
set wake [get_cells awake_q*]
if {[llength $gates] != 1 || [llength $wake] != 1} {
  utl::error FLW 951 "clock tree: expected one root gate and one awake register, found [llength $gates] and [llength $wake]"
}
set gate [$block findInst [get_full_name [lindex $gates 0]]]
set register [$block findInst [get_full_name [lindex $wake 0]]]
set box [$gate getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$register setLocation [$box xMin] [expr {[$box yMin] + $row_height}]
$register setPlacementStatus PLACED
utl::info FLW 952 "Clock tree: [$register getName] moved beside [$gate getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [expr {[$box yMin] + $row_height}]]) um"
