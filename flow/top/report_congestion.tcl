# Use of the routing layers after global routing in the spine (banks and shared logic, south of
# the tiles) and in the tile row above it, from the gcell grid that the global router keeps.
# SESSION_ARGS: DATABASE REPORT
source [file join [file dirname [info script]] .. common load.tcl]
lassign [session_args 2] odb report

read_db $odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 971 "congestion report: $odb has no global routes"
}
set xs [$grid getGridX]
set ys [$grid getGridY]

# The spine ends where the lowest tile begins.
set spine_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lidar_tile"} continue
  set bottom [[$inst getBBox] yMin]
  if {$spine_top eq "" || $bottom < $spine_top} {
    set spine_top $bottom
  }
}
if {$spine_top eq ""} {
  utl::error FLW 972 "congestion report: no tiles placed"
}

set out [open $report w]
puts $out [format "%-6s %-6s %9s %9s %7s %7s %9s %9s" layer band capacity usage use_pct max_pct over_90 over_100]
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  foreach band {spine tiles} {
    set capacity 0
    set usage 0
    set worst 0.0
    set over_90 0
    set over_100 0
    for {set column 0} {$column < [llength $xs]} {incr column} {
      for {set row 0} {$row < [llength $ys]} {incr row} {
        set in_spine [expr {[lindex $ys $row] < $spine_top}]
        if {($band eq "spine") != $in_spine} continue
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        incr capacity [expr {int($cell_capacity)}]
        incr usage [expr {int($cell_usage)}]
        if {$cell_capacity > 0} {
          set share [expr {double($cell_usage) / $cell_capacity}]
          set worst [expr {max($worst, $share)}]
          if {$share > 0.9} { incr over_90 }
          if {$share > 1.0} { incr over_100 }
        }
      }
    }
    puts $out [format "%-6s %-6s %9d %9d %7.1f %7.1f %9d %9d" $name $band $capacity $usage \
      [expr {$capacity ? 100.0 * $usage / $capacity : 0}] [expr {100.0 * $worst}] $over_90 $over_100]
  }
}
close $out
puts [exec cat $report]
