# CLOCK WIRES
# Clock nets route on M4 to M7, their trunks on M5. The platform estimates clock wires at the
# resistance of the thin layers (51 mohm/um against 19 on M5), which makes the tree deeper than
# it needs to be.
set_wire_rc -clock -layer M5

# TREE CELLS
# Super-low-Vt buffers and no inverters. Below the trunk the top's registers must wait one tile
# insertion delay behind the tile pins at both corners; super-low-Vt tree cells and gates slow
# from the fast corner to the slow one about as much as the tile pins' path and the tile's own
# tree do (design plan, section Clock trunk). The root of each tree is sized by its load: a
# fixed BUFx16f put 1.45 mW of the top's 12.95 on 100 roots that mostly carry a few dozen
# registers (run top-13).
# Leaves carried 11 registers on average at 20 ps of slew (run top-13); they may take up to 40
# registers over 60 um, which gave 331 leaves at the tree (run top-15) against 382.
set_cts_config -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -sink_clustering_size 40 -sink_clustering_max_diameter 60

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CONTROL CLOCK GATE
# The divider's gate sits on the trunk where the clock enters, with the divider register
# beside it, so that the control clock branches off before the trunk splits and its enable
# is one short wire and one OR gate.
set gates [get_cells -hierarchical *u_ctrl_clock_gate*]
set dividers [get_cells -hierarchical *divider_q*]
if {[llength $gates] != 1 || [llength $dividers] != 1} {
  utl::error FLW 931 "clock tree: expected one control clock gate and one divider register,\
    found [llength $gates] and [llength $dividers]"
}
set gate [$block findInst [get_full_name [lindex $gates 0]]]
set divider [$block findInst [get_full_name [lindex $dividers 0]]]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$clock_pin xMin] - [$clock_pin xMin] % 54}]
set y [expr {[$core yMin] + 2 * $row_height}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
$divider setLocation $x [expr {$y + $row_height}]
$divider setPlacementStatus PLACED
utl::info FLW 932 "Clock tree: [$gate getName] and [$divider getName] at\
  ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, beside the clock pin"

# BANK CLOCK PINS
# The banks' rclk and wclk pins leave the tree builder's sight: it would put them on a macro
# tree of their own and clock them far from the bank registers. Their gates' outputs are
# taken off the pins here and put back after the tree, when cts_repair.tcl hangs each gate
# on the register tree ahead of its bank's registers.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 933 "clock tree: [$inst getName]/$pin is not connected"
    }
    lappend ::bank_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 934 "Clock tree: [llength $::bank_clock_pins] bank clock pins taken off their gates"

source [file join [file dirname [info script]] clock_trunk.tcl]
