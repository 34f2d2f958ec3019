# Shared steps of the power sessions: typical libraries, activity coverage and result lines.

proc read_typical_libraries {} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}

proc power_args {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}

# Annotated share of all leaf pins, from the activity report
proc annotation_pct {} {
  set text [capture_output report_activity_annotation]
  set annotated 0
  set missing 0
  foreach line [split $text \n] {
    if {[regexp {^\s*saif\s+(\d+)} $line -> count]} {
      incr annotated $count
    }
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
      incr missing $count
    }
  }
  if {$annotated + $missing == 0} {
    error "no pins in the activity report"
  }
  return [expr {100.0 * $annotated / ($annotated + $missing)}]
}

proc capture_output {args} {
  set file [file join $::env(POWER_OUT) .capture.txt]
  {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# design_power lists internal, switching, leakage and total for the whole design,
# then for sequential, combinational, clock, macro and pad cells
proc power_groups {} {
  set values [sta::design_power [sta::cmd_corner]]
  set groups {}
  foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    dict set groups $group [expr {1000.0 * [lindex $values [expr {$index + 3}]]}]
  }
  dict set groups internal [expr {1000.0 * [lindex $values 0]}]
  dict set groups switching [expr {1000.0 * [lindex $values 1]}]
  dict set groups leakage [expr {1000.0 * [lindex $values 2]}]
  return $groups
}

proc instance_mw {instance} {
  return [expr {1000.0 * [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]}]
}

proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# A test case may change the activity after it is read
proc apply_extra {} {
  if {[info exists ::env(POWER_EXTRA)] && $::env(POWER_EXTRA) ne ""} {
    source $::env(POWER_EXTRA)
  }
}
