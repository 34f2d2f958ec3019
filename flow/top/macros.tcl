source [file join [file dirname [info script]] floorplan.tcl]

set geometry [::floorplan::derive]
set block [ord::get_db_block]

proc ::floorplan::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc ::floorplan::place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set dx [expr {$x - [$box xMin]}]
  set dy [expr {$y - [$box yMin]}]
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# TILES
# One row under the north port strip, in the order of their column ranges.
set tiles [::floorplan::instances_of lidar_tile]
if {[llength $tiles] != $::floorplan::tiles} {
  utl::error FLW 902 "macros: found [llength $tiles] tiles"
}
set pitch [dict get $geometry pitch]
set tile_x0 [dict get $geometry tile_x0]
set tile_y [dict get $geometry tile_y]
set tile_w [dict get $geometry tile_w]
set index 0
foreach tile $tiles {
  ::floorplan::place $tile [expr {$tile_x0 + $index * $pitch}] $tile_y R0
  incr index
}

# BANKS
# Bank b of tile k sits under the tile's columns 4b to 4b+3. The pins are on
# the macro's left edge, so banks 0 and 2 are mirrored (MY) and face east,
# banks 1 and 3 face west, and each pair of engines lies between two banks
# that face it. Banks 1 and 2 stand back to back at the tile's middle.
set banks [::floorplan::instances_of fakeregfile_128x64]
set bank_count [expr {$::floorplan::tiles * $::floorplan::banks_per_tile}]
if {[llength $banks] != $bank_count} {
  utl::error FLW 903 "macros: found [llength $banks] banks, expected $bank_count"
}
set bank_w [dict get $geometry bank_w]
set bank_y [dict get $geometry bank_y]
set middle_gap 1080
set site $::floorplan::site
set index 0
foreach bank $banks {
  set tile [expr {$index / $::floorplan::banks_per_tile}]
  set position [expr {$index % $::floorplan::banks_per_tile}]
  set x_tile [expr {$tile_x0 + $tile * $pitch}]
  set middle [expr {$x_tile + ($tile_w / 2 / $site) * $site}]
  switch $position {
    0 { set x $x_tile; set orient MY }
    1 { set x [expr {$middle - $middle_gap / 2 - $bank_w}]; set orient R0 }
    2 { set x [expr {$middle + $middle_gap / 2}]; set orient MY }
    3 { set x [expr {$x_tile + $tile_w - $bank_w}]; set orient R0 }
  }
  set x [expr {($x / $site) * $site}]
  ::floorplan::place $bank $x $bank_y $orient
  incr index
}

# HOLD BUFFER ROOM
# Each bank input needs about five hold buffers near its pin. A band beside
# the pin edge is kept half empty for them.
set hold_band 4320
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $hold_band}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $hold_band}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
}
