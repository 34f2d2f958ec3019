# Where the register groups of a level lie: count, mean height and share in the north band.
# SESSION_ARGS: DATABASE REPORT, then pairs of group name and instance pattern.
set words $::env(SESSION_ARGS)
lassign $words odb report
set groups [lrange $words 2 end]
read_db $odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMax] - $::env(TILE_NORTH_BAND) * [$core dy]}]
set out [open $report w]
puts $out [format "%-12s %6s %10s %10s" group flops mean_y north_pct]
foreach {group pattern} $groups {
  set count 0
  set sum 0.0
  set north 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    incr count
    set sum [expr {$sum + ($y - [$core yMin]) / [$core dy]}]
    if {$y >= $band_bottom} { incr north }
  }
  puts $out [format "%-12s %6d %10.2f %10.1f" $group $count [expr {$count ? $sum / $count : 0}] [expr {$count ? 100.0 * $north / $count : 0}]]
}
close $out
puts [exec cat $report]
