# POWER RATIOS
# Standard-cell power of each case is the top's own cells plus the eight tiles;
# the bank macros are left out and shown as an estimate. The idle and one-tile
# cases are held to their share of the full load.
# usage: tclsh ratios.tcl FULL_FOLDER ONE_TILE_FOLDER IDLE_FOLDER [IDLE_AMBIENT_FOLDER]

source [file join [file dirname [info script]] cases.tcl]

proc read_case {folder} {
  set top [read_pairs $folder/top.txt]
  set source [read_pairs $folder/source.txt]
  set tiles 0.0
  set annotated 100.0
  foreach line [read_tiles $folder/tiles.txt 8] {
    set tiles [expr {$tiles + [dict get $line total_mw]}]
    set annotated [expr {min($annotated, [dict get $line annotated_pct])}]
  }
  if {[dict get $top banks] != 32} {
    error "$folder/top.txt counts [dict get $top banks] banks, not 32"
  }
  set annotated [expr {min($annotated, [dict get $top annotated_pct])}]
  if {$annotated < 95.0} {
    error "$folder: activity on only $annotated% of the pins"
  }
  set cells [expr {[dict get $top cell_mw] + $tiles}]
  return [dict create cells $cells top [dict get $top cell_mw] tiles $tiles \
    banks [dict get $top bank_estimate_mw] floor [dict get $top bank_floor_mw] \
    annotated $annotated source [join [dict get $source source]]]
}

set limits {one_tile 30.0 idle 15.0 idle_ambient 15.0}
set names {full one_tile idle idle_ambient}
set cases {}
foreach name $names folder $argv {
  if {$folder ne ""} {
    dict set cases $name [read_case $folder]
  }
}
foreach name {full one_tile idle} {
  if {![dict exists $cases $name]} {
    error "no $name case"
  }
}

puts [format "%-13s %10s %10s %10s %16s %9s  %s" case cells_mw top_mw tiles_mw banks_mw_estimate annotated source]
dict for {name case} $cases {
  puts [format "%-13s %10.3f %10.3f %10.3f %16.2f %8.1f%%  %s" $name [dict get $case cells] \
    [dict get $case top] [dict get $case tiles] [dict get $case banks] [dict get $case annotated] \
    [dict get $case source]]
}

set full [dict get $cases full cells]
puts "FIGURE power_full_mw [format %.3f $full]"
puts "FIGURE power_one_tile_mw [format %.3f [dict get $cases one_tile cells]]"
puts "FIGURE power_idle_mw [format %.3f [dict get $cases idle cells]]"
if {[dict exists $cases idle_ambient]} {
  puts "FIGURE power_idle_ambient_mw [format %.3f [dict get $cases idle_ambient cells]]"
}
puts "FIGURE bank_macros_full_mw_estimate [format %.2f [dict get $cases full banks]]"
puts "FIGURE bank_macros_full_mw_floor [format %.2f [dict get $cases full floor]]"

set failed 0
dict for {name limit} $limits {
  if {![dict exists $cases $name]} {
    continue
  }
  set ratio [expr {100.0 * [dict get $cases $name cells] / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "FIGURE ${name}_ratio_pct [format %.2f $ratio]"
  puts "$verdict $name [format %.2f $ratio]% of full-load standard-cell power, limit $limit%"
}
exit $failed
