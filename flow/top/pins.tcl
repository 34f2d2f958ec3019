source [file join [file dirname [info script]] floorplan.tcl]

set geometry [::floorplan::derive]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set die [$block getDieArea]
set pin_length 192
set pin_width 24
set least_gap 96

# FREE M5 TRACKS
# Pins stay off the M5 supply straps near each edge, with one track to spare.
proc ::floorplan::free_tracks {block layer y0 y1} {
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend blocked [list [expr {[$box xMin] - 72}] [expr {[$box xMax] + 72}]]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set grid [$block findTrackGrid $layer]
  set free {}
  set at 0
  foreach x [$grid getGridX] {
    while {$at < [llength $blocked] && [lindex $blocked $at 1] < $x} { incr at }
    set hit 0
    for {set i $at} {$i < [llength $blocked]} {incr i} {
      lassign [lindex $blocked $i] b0 b1
      if {$b0 > $x} break
      if {$x >= $b0 && $x <= $b1} { set hit 1; break }
    }
    if {!$hit} { lappend free $x }
  }
  return $free
}

# Assigns each {name target} in order of target to the first free track at or
# after its target that keeps the least gap to the pin before it.
proc ::floorplan::assign {requests free least_gap} {
  set placed {}
  set last -1000000
  set at 0
  foreach request [lsort -integer -index 1 $requests] {
    lassign $request name target
    set want [expr {max($target, $last + $least_gap)}]
    while {$at < [llength $free] && [lindex $free $at] < $want} { incr at }
    if {$at >= [llength $free]} {
      utl::error FLW 904 "pins: no free track left for $name"
    }
    set last [lindex $free $at]
    lappend placed [list $name $last]
  }
  return $placed
}

proc ::floorplan::put {block layer name x y w h} {
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $w / 2}] [expr {$y - $h}] \
    [expr {$x + $w / 2}] $y
  $pin setPlacementStatus FIRM
}

proc ::floorplan::put_south {block layer name x w h} {
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $w / 2}] 0 [expr {$x + $w / 2}] $h
  $pin setPlacementStatus FIRM
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
}

# NORTH EDGE: COLUMN PORTS
# Each column port goes straight above the tile pin that its net reaches, so
# the column bus crosses the port strip without turning; the tile's own pin
# order, column by column, sets the order of the ports.
set requests {}
set tile_w [dict get $geometry tile_w]
set pitch [dict get $geometry pitch]
set tile_x0 [dict get $geometry tile_x0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match col_* $name]} continue
  set target ""
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "lidar_tile"} continue
      if {![string match col_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { set target $x }
    }
  }
  if {$target eq ""} {
    # no tile pin on the net yet: slot the port by its column
    regexp {^(col_[a-z]+)\[([0-9]+)\]$} $name -> bus bit
    set width [dict get {col_strobe 1 col_coarse 10 col_fine 15 col_row 9 col_grant 1} $bus]
    set column [expr {$bit / $width}]
    set tile [expr {$column / 16}]
    set target [expr {$tile_x0 + $tile * $pitch + (($column % 16) * 2 + 1) * $tile_w / 32}]
  }
  lappend requests [list $name [expr {int($target)}]]
}
set top [$die yMax]
set free [::floorplan::free_tracks $block $m5 [expr {$top - 2000}] $top]
foreach pair [::floorplan::assign $requests $free $least_gap] {
  lassign $pair name x
  ::floorplan::put $block $m5 $name $x $top $pin_width $pin_length
}

# SOUTH EDGE: STREAM, CONTROL, CLOCK AND SCAN
# The clock sits at the middle, with the resets and frame control beside it,
# the stream to the west and the AXI4-Lite slave to the east; scan ports go at
# the outer ends.
proc ::floorplan::ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  lsort -dictionary $names
}
set west [concat \
  [::floorplan::ports_matching $block {scan_in*}] \
  [::floorplan::ports_matching $block {ro_*}] \
  [::floorplan::ports_matching $block {frame_start ctrl_phase rst_core_n}]]
set east [concat \
  [::floorplan::ports_matching $block {rst_ctrl_n scan_en test_mode}] \
  [::floorplan::ports_matching $block {axil_*}] \
  [::floorplan::ports_matching $block {scan_out*}]]
set south_pitch 192
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set free [::floorplan::free_tracks $block $m5 0 2000]
set requests [list [list clk $middle]]
set step 1
foreach name [lreverse $west] {
  lappend requests [list $name [expr {$middle - $step * $south_pitch}]]
  incr step
}
set step 1
foreach name $east {
  lappend requests [list $name [expr {$middle + $step * $south_pitch}]]
  incr step
}
foreach pair [::floorplan::assign $requests $free $south_pitch] {
  lassign $pair name x
  ::floorplan::put_south $block $m5 $name $x $pin_width $pin_length
}

# Every port must have a pin now.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 905 "pins: port [$bterm getName] has no pin"
  }
}
