# POWER TABLES
# Each case by level (the top's own cells, the eight tiles), by tile and by group.
# Groups are the power sessions' own: the clock tree holds the clock buffers and
# gates, registers hold their clock pins' power too. Bank macros come from their
# typical-only Liberty and are an estimate.
# usage: tclsh tables.tcl CASE_FOLDER...
source [file join [file dirname [info script]] cases.tcl]

set tile_count 8
set groups {clock sequential combinational}
set group_names {clock clock_tree sequential registers combinational logic}

proc row {format values} {
  puts [format $format {*}$values]
}

# READ
set cases {}
foreach folder $argv {
  set name [file tail $folder]
  set top [read_pairs $folder/top.txt]
  set tiles [read_tiles $folder/tiles.txt $tile_count]
  set top_cells [dict get $top cell_mw]
  check_sum "$name, top" $top_cells [lmap group $groups {dict get $top ${group}_mw}]
  foreach tile $tiles {
    check_sum "$name, tile [dict get $tile tile]" [dict get $tile total_mw] \
      [lmap group $groups {dict get $tile ${group}_mw}]
  }
  set tile_banks [dict get $top tile_bank_estimate_mw]
  if {[llength $tile_banks] != $tile_count} {
    error "$folder/top.txt splits the banks over [llength $tile_banks] tiles, not $tile_count"
  }
  check_sum "$name, banks" [dict get $top bank_estimate_mw] $tile_banks
  dict set cases $name [dict create top $top tiles $tiles]
}
if {[dict size $cases] == 0} {
  error "no case folders given"
}

# LEVELS
puts "LEVELS (mW, typical corner; banks from the typical-only macro view, an estimate)"
set format "%-13s %10s %10s %15s %15s"
row $format {case top_cells tiles standard_cells banks_estimate}
dict for {name case} $cases {
  set top_cells [dict get $case top cell_mw]
  set tiles [tcl::mathop::+ {*}[lmap tile [dict get $case tiles] {dict get $tile total_mw}]]
  row "%-13s %10.3f %10.3f %15.3f %15.2f" [list $name $top_cells $tiles [expr {$top_cells + $tiles}] \
    [dict get $case top bank_estimate_mw]]
}
puts ""

# TILES
puts "TILES (mW, standard cells of each tile instance)"
set header [list tile]
dict for {name case} $cases {
  lappend header $name
}
set format "%-5s[string repeat { %13s} [dict size $cases]]"
row $format $header
for {set index 0} {$index < $tile_count} {incr index} {
  set values [list $index]
  dict for {name case} $cases {
    lappend values [format %.3f [dict get [lindex [dict get $case tiles] $index] total_mw]]
  }
  row $format $values
}
puts ""

dict for {name case} $cases {
  puts "TILE GROUPS, $name (mW; banks of the tile, an estimate)"
  set format "%-5s %10s %11s %10s %10s %9s %10s %15s"
  row $format {tile total clock_tree registers logic leakage annotated banks_estimate}
  foreach tile [dict get $case tiles] banks [dict get $case top tile_bank_estimate_mw] {
    row "%-5s %10.3f %11.3f %10.3f %10.3f %9.4f %9.1f%% %15.2f" [list [dict get $tile tile] \
      [dict get $tile total_mw] [dict get $tile clock_mw] [dict get $tile sequential_mw] \
      [dict get $tile combinational_mw] [dict get $tile leakage_mw] [dict get $tile annotated_pct] $banks]
  }
  puts ""
}

# GROUPS
dict for {name case} $cases {
  puts "GROUPS, $name (mW)"
  set format "%-16s %10s %10s %10s"
  row $format {group top tiles all}
  set top_sum 0.0
  set tiles_sum 0.0
  foreach group $groups {
    set top_value [dict get $case top ${group}_mw]
    set tiles_value [tcl::mathop::+ {*}[lmap tile [dict get $case tiles] {dict get $tile ${group}_mw}]]
    set top_sum [expr {$top_sum + $top_value}]
    set tiles_sum [expr {$tiles_sum + $tiles_value}]
    row "%-16s %10.3f %10.3f %10.3f" [list [dict get $group_names $group] $top_value $tiles_value \
      [expr {$top_value + $tiles_value}]]
  }
  row "%-16s %10.3f %10.3f %10.3f" [list standard_cells $top_sum $tiles_sum [expr {$top_sum + $tiles_sum}]]
  set banks [dict get $case top bank_estimate_mw]
  row "%-16s %10.2f %10s %10.2f" [list macros_estimate $banks - $banks]
  row "%-16s %10.2f %10.3f %10.2f" [list all [expr {$top_sum + $banks}] $tiles_sum \
    [expr {$top_sum + $banks + $tiles_sum}]]
  puts ""
}
