# Clock insertion delay of a routed block at one corner, on its extracted wires: the mean,
# least and greatest arrival at its registers' clock pins, counted from its clock port. A top
# that hardens the block reads it to place the block's registers on its own mean arrival.
# SESSION_ARGS: DATABASE CORNER SPEF REPORT
source [file dirname [info script]]/load.tcl
lassign [session_args 4] odb corner spef report

set ::env(CORNERS) $corner
set ::clock_tree_built 1
load_tile_database $odb $::env(TILE_SDC_FILE)
read_spef $spef
set_propagated_clock [all_clocks]

# EARLY AND LATE ARRIVALS
set early {}
set late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set rise_early [get_property $pin arrival_min_rise]
  set rise_late [get_property $pin arrival_max_rise]
  if {$rise_early eq "" || $rise_late eq ""} continue
  lappend early $rise_early
  lappend late $rise_late
}
set count [llength $early]
if {$count == 0} {
  utl::error FLW 973 "insertion report: no register clock pin has an arrival"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set out [open $report w]
puts $out [format "corner %s registers %d early_mean_ps %.1f late_mean_ps %.1f least_ps %.1f greatest_ps %.1f" \
  $corner $count [mean $early] [mean $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
close $out
puts [exec cat $report]
