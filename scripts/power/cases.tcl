# Result files of the power sessions, read back for the tables, the ratios and the drop.

proc read_pairs {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set pairs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] < 2} {
      error "$file: unreadable line '$line'"
    }
    dict set pairs [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $pairs
}

# One dictionary a tile, in the order of the file
proc read_tiles {file count} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set tiles {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] % 2 != 0 || ![dict exists $line tile]} {
      error "$file: unreadable line '$line'"
    }
    lappend tiles $line
  }
  close $channel
  if {[llength $tiles] != $count} {
    error "$file holds [llength $tiles] tiles, not $count"
  }
  return $tiles
}

# Each group sum must give the total it was split from
proc check_sum {what total parts} {
  set sum [tcl::mathop::+ {*}$parts]
  if {abs($sum - $total) > 0.001 * max(abs($total), 0.001)} {
    error "$what: groups add up to $sum mW, not $total mW"
  }
}
