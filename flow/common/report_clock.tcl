# Insertion delay and skew of a built clock tree at one corner, and how early each clock gate
# sees its clock against the registers. One corner a session, as sign-off times them.
# SESSION_ARGS: DATABASE CORNER REPORT
source [file dirname [info script]]/load.tcl
lassign [session_args 3] odb corner report

set ::env(CORNERS) $corner
set ::clock_tree_built 1
load_tile_database $odb $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising arrival at a clock pin, midway between its early and late value.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# REGISTERS
set times {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
if {[llength $times] == 0} {
  utl::error FLW 961 "clock report: no register clock pin has an arrival"
}
set least [tcl::mathfunc::min {*}$times]
set most [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set out [open $report w]
puts $out [format "corner %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
  $corner [llength $times] $least $mean $most [expr {$most - $least}]]

# CLOCK GATES
# A gate's enable is checked at its clock pin, which comes earlier than the registers by the
# gate's own delay and its subtree. That difference is lost from an enable launched at the mean.
set gates [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {get_full_name $cell}]
foreach name [lsort -dictionary $gates] {
  set time [arrival [get_pins $name/CLK]]
  puts $out [format "gate %s clock_ps %.1f lost_ps %.1f" $name $time [expr {$mean - $time}]]
}

# ROOT GATE ENABLE
set wake [get_pins awake_q*/CLK]
set root [get_pins -hierarchical u_root_gate*/CLK]
set launch [arrival $wake]
set capture [arrival $root]
puts $out [format "root_enable register_ps %.1f gate_ps %.1f lost_ps %.1f" $launch $capture [expr {$launch - $capture}]]
close $out

report_clock_skew -digits 1 >> $report
puts [exec cat $report]
