# DROP AGAINST THE LIMIT
# The drops of the two levels add, since the tile's drop is counted from its M6
# pins, whose voltage the top sets. For each rail the worst tile and the worst pin
# of the top are summed, which bounds the drop wherever the two lie; the sum
# through each tile's own pins is shown beside it.
# usage: tclsh drop_limit.tcl SCALE LIMIT_PCT TILE_FILE TOP_FILE
source [file join [file dirname [info script]] cases.tcl]

lassign $argv scale limit tile_file top_file
if {$top_file eq ""} {
  error "usage: drop_limit.tcl SCALE LIMIT_PCT TILE_FILE TOP_FILE"
}

proc read_lines {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set lines {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[catch {dict size $line}] || [llength $line] < 2} {
      error "$file: unreadable line '$line'"
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

proc same_scale {file line scale} {
  if {abs([dict get $line scale] - $scale) > 1e-9} {
    error "$file was solved at [dict get $line scale] times the power, not $scale"
  }
}

# TILE
set tiles {}
foreach line [read_lines $tile_file] {
  same_scale $tile_file $line $scale
  dict set tiles [dict get $line tile] $line
}
if {[dict size $tiles] != 8} {
  error "$tile_file holds [dict size $tiles] tiles, not 8"
}

# TOP
set power {}
set top {}
set pins {}
foreach line [read_lines $top_file] {
  if {[dict exists $line scale]} {
    same_scale $top_file $line $scale
    set power $line
  } elseif {[dict exists $line tile_pins]} {
    dict set pins [dict get $line net] [dict get $line tile_pins] [dict get $line drop_pct]
  } elseif {[dict exists $line net]} {
    dict set top [dict get $line net] $line
  } else {
    error "$top_file: unknown line '$line'"
  }
}
if {$power eq ""} {
  error "$top_file gives no powers"
}

puts [format "Powers at %s times full load (mW): top cells %.2f, tiles %.2f, banks %.2f (estimate), analyzed %.2f" \
  $scale [expr {$scale * [dict get $power cells_mw]}] [expr {$scale * [dict get $power tiles_mw]}] \
  [expr {$scale * [dict get $power banks_estimate_mw]}] [dict get $power analyzed_mw]]
puts [format "%-4s %9s %5s %9s %9s %16s %9s  %s" rail tile_pct tile top_pct sum_pct through_pins_pct limit_pct worst_top_pin]

set failed 0
foreach net {VDD VSS} {
  if {![dict exists $top $net] || ![dict exists $pins $net]} {
    error "$top_file has no $net rail"
  }
  set tile_worst -1.0
  set path_worst -1.0
  dict for {index line} $tiles {
    set tile_pct [dict get $line ${net}_pct]
    if {$tile_pct > $tile_worst} {
      set tile_worst $tile_pct
      set tile_at $index
    }
    if {![dict exists $pins $net $index]} {
      error "$top_file has no $net drop at the pins of tile $index"
    }
    set path [expr {$tile_pct + [dict get $pins $net $index]}]
    if {$path > $path_worst} {
      set path_worst $path
      set path_at $index
    }
  }
  set top_pct [dict get $top $net drop_pct]
  set sum [expr {$tile_worst + $top_pct}]
  puts [format "%-4s %9.3f %5s %9.3f %9.3f %9.3f (tile %s) %6.1f  %s" $net $tile_worst $tile_at $top_pct $sum \
    $path_worst $path_at $limit [dict get $top $net at]]
  set lower [string tolower $net]
  lappend figures "FIGURE ir_tile_${lower}_pct [format %.3f $tile_worst]" \
    "FIGURE ir_top_${lower}_pct [format %.3f $top_pct]" "FIGURE ir_sum_${lower}_pct [format %.3f $sum]"
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend verdicts "$verdict $net drop [format %.3f $sum]% at $scale times full-load power, limit $limit%"
}
puts [join $figures \n]
puts [join $verdicts \n]
exit $failed
