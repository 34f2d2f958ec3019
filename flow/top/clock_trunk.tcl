# CLOCK TRUNK
# The core clock runs from the pin at the south middle up through the bank band to the gap
# band between the banks and the tiles, and there along the spine as a binary tree
# in one dimension: the centre splits to the quarter points, these to the tile pairs and
# these to each tile's clock pin. Every tile pin is the same length of wire and the same
# number of stages from the root. A repeater halves each run between the centre and a
# quarter point. Beside each tile pin a slice tap starts the tree of the top's registers and
# gates over that tile's width (clock_tap_N), and a tap on each repeater net does so for
# one half of the spine's shared logic (clock_tap_spine0 and 1).
#
# Stage, wire per branch and cell (design plan, section Clock trunk):
#   root     pin to centre, 48 um up    BUFx24, super-low Vt
#   centre   2 x 103 um                 BUFx24
#   repeater 103 um                     BUFx16f
#   quarter  2 x 103 um                 BUFx24
#   pair     2 x 51 um, two tile pins   BUFx24
#   taps     slice or spine half tree   BUFx12f
# Trunk nets route on M6 and M7. Their cells are fixed and kept from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set site 54
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc ::trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "clock trunk: no master $name"
  }
  return $master
}

# Rows alternate in orientation; a cell takes its row's.
proc ::trunk_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index [expr {int(round(double($y - [$core yMin]) / $row_height))}]
  set y [expr {[$core yMin] + $index * $row_height}]
  set width [[$inst getMaster] getWidth]
  set x [expr {(($x - $width / 2) / 54) * 54}]
  $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::trunk_buffer {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [::trunk_master $master_name] $name]
  ::trunk_place $inst $x $y
  lappend ::trunk_cells $inst
  return $inst
}

proc ::trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

proc ::trunk_drive {buffer net} {
  [$buffer findITerm Y] connect $net
}

proc ::trunk_load {buffer net} {
  [$buffer findITerm A] connect $net
}

set ::trunk_cells {}
set ::trunk_nets {}

# GEOMETRY
# Tiles in x order; the trunk's row lies midway between the banks' top and the tiles' bottom.
set tiles {}
set bank_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lidar_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  } elseif {$master eq "fakeregfile_128x64"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
if {[llength $tiles] != 8} {
  utl::error FLW 972 "clock trunk: expected 8 tiles, found [llength $tiles]"
}
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set trunk_y [expr {($bank_top + $tile_bottom) / 2}]
set pitch [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMin]}]
set centre [expr {([[[lindex $tiles 0] getBBox] xMin] + [[[lindex $tiles end] getBBox] xMax]) / 2}]
set tile_pins {}
foreach tile $tiles {
  lassign [[$tile findITerm clk] getAvgXY] found x y
  lappend tile_pins $x
}

set clock_net [[$block findBTerm clk] getNet]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

# CLOCK GATES
# The gates of the top's registers take the super-low-Vt flavour of the same cell, as the tree
# does (see the tree cells in cts_setup.tcl).
set swapped 0
set gate_master [::trunk_master ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  $inst swapMaster $gate_master
  incr swapped
}
utl::info FLW 970 "Clock trunk: $swapped clock gates in super-low Vt"

# SINKS
# Every load of the clock port moves to a tap: the tiles' pins to their tile buffer, all else
# to the slice tap nearest in x.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# STAGES
set root [::trunk_buffer clock_trunk_root BUFx24_ASAP7_75t_SL $pin_x [expr {[$core yMin] + $row}]]
set center [::trunk_buffer clock_trunk_centre BUFx24_ASAP7_75t_SL $centre $trunk_y]
::trunk_load $root $clock_net
set net [::trunk_net clock_trunk_root_net]
::trunk_drive $root $net
::trunk_load $center $net
set centre_net [::trunk_net clock_trunk_centre_net]
::trunk_drive $center $centre_net

set taps {}
foreach side {0 1} {
  set sign [expr {$side ? 1 : -1}]
  set repeater [::trunk_buffer clock_trunk_repeater_$side BUFx16f_ASAP7_75t_SL \
    [expr {$centre + $sign * $pitch}] [expr {$trunk_y + $row}]]
  ::trunk_load $repeater $centre_net
  set repeater_net [::trunk_net clock_trunk_repeater_net_$side]
  ::trunk_drive $repeater $repeater_net

  set quarter_x [expr {$centre + $sign * 2 * $pitch}]
  set quarter [::trunk_buffer clock_trunk_quarter_$side BUFx24_ASAP7_75t_SL $quarter_x $trunk_y]
  ::trunk_load $quarter $repeater_net
  set quarter_net [::trunk_net clock_trunk_quarter_net_$side]
  ::trunk_drive $quarter $quarter_net

  foreach half {0 1} {
    set pair_index [expr {2 * $side + $half}]
    set pair_x [expr {$quarter_x + ($half ? 1 : -1) * $pitch}]
    set pair [::trunk_buffer clock_trunk_pair_$pair_index BUFx24_ASAP7_75t_SL $pair_x $trunk_y]
    ::trunk_load $pair $quarter_net
    set pair_net [::trunk_net clock_trunk_pair_net_$pair_index]
    ::trunk_drive $pair $pair_net

    foreach tile_index [list [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] {
      set tile_x [lindex $tile_pins $tile_index]
      set tap [::trunk_buffer clock_tap_buffer_$tile_index BUFx12f_ASAP7_75t_SL \
        [expr {$tile_x + 2 * $row}] [expr {$trunk_y - $row}]]
      ::trunk_load $tap $pair_net
      set tap_net [odb::dbNet_create $block clock_tap_$tile_index]
      $tap_net setSigType CLOCK
      ::trunk_drive $tap $tap_net
      set leaf_net $pair_net
      lappend taps [list $tile_x $leaf_net $tap_net]
    }
  }
}

# SPINE TAPS
# The shared logic of the spine (register bus, readout control and halves, frame controller,
# control port and the clock and reset unit) spreads over the middle half of the die, south of
# the banks. Its gates take the clock from two spine taps, one for each half of the die, each
# on its side's repeater net beside the repeater, one tile pitch from the centre.
# The spine's trees then share the trunk with the tiles' pins up to the repeater: from one tap
# on the root net, near the clock pin, they needed a common chain of 12 delay stages, and
# those cells slowed from the fast corner to the slow one by more than the trunk's wires do,
# so that the spine's gates came up to 23 ps early at the fast corner against the slices'
# (runs top-13 and top-15). The repeater nets lead the pair nets by two stages, which leaves
# room for the spine's trees, up to twice a slice's width.
set spine_taps {}
foreach side {0 1} {
  set sign [expr {$side ? 1 : -1}]
  set repeater_net [$block findNet clock_trunk_repeater_net_$side]
  set tap [::trunk_buffer clock_tap_buffer_spine$side BUFx12f_ASAP7_75t_SL \
    [expr {$centre + $sign * $pitch + 2 * $row}] [expr {$trunk_y - $row}]]
  ::trunk_load $tap $repeater_net
  set tap_net [odb::dbNet_create $block clock_tap_spine$side]
  $tap_net setSigType CLOCK
  ::trunk_drive $tap $tap_net
  lappend spine_taps $tap_net
}
set spine_pattern {^(u_register_bus|u_readout_control|u_frame_control|u_axil_slave|u_ctrl_clock_gate|u_clock_reset|g_half)}

# REGISTERS WITHOUT A GATE
# Each slice tap's registers without a gate hang on one buffer of their own, whose tree the
# tree builder makes, so that the balance can delay them as one group. Those of the spine go
# to the slice tap nearest in x too: one tree over the whole spine spread them by 100 ps.
set ::ungated {}
proc ::ungated_net {index tap_net} {
  set block [ord::get_db_block]
  set net [$block findNet clock_ungated_net_$index]
  if {$net ne "NULL"} {
    return $net
  }
  set buffer [odb::dbInst_create $block [::trunk_master BUFx8_ASAP7_75t_SL] clock_ungated_$index]
  set net [odb::dbNet_create $block clock_ungated_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x [expr {$y - 270}]
      $buffer setPlacementStatus PLACED
    }
  }
  lappend ::ungated [$net getName]
  return $net
}

# Tiles on their pair net, the spine's gates on the spine tap, every other sink on the
# nearest slice tap.
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "lidar_tile"} {
    set index [lsearch -exact $tiles $inst]
    $iterm connect [lindex $taps $index 1]
    continue
  }
  set register [string match SDF* [[$inst getMaster] getName]]
  if {!$register && [regexp $spine_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    $iterm connect [lindex $spine_taps [expr {$x < $centre ? 0 : 1}]]
    incr moved
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance 0
  foreach tap $taps {
    set gap [expr {abs($x - [lindex $tap 0])}]
    if {$best eq "" || $gap < $distance} {
      set best [lindex $tap 2]
      set distance $gap
    }
  }
  if {$register} {
    set best [::ungated_net [regsub {^clock_tap_} [$best getName] ""] $best]
  }
  $iterm connect $best
  incr moved
}

# FIXED AND RULED
foreach net $::trunk_nets {
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}

# The tree builder takes the slice taps and every gated net below them.
set tree_nets [concat [lmap tap $taps {[lindex $tap 2] getName}] [lmap net $spine_taps {$net getName}] $::ungated]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < 2} continue
  lappend tree_nets [$gated getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 973 "Clock trunk: [llength $::trunk_cells] cells, $moved sinks on 8 slice taps and 2 spine taps,\
  [expr {[llength $tree_nets] - 10 - [llength $::ungated]}] gated nets for the tree builder, trunk row at\
  [ord::dbu_to_microns $trunk_y] um"
