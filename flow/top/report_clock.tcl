# Insertion delay and skew of the top's clock tree at one corner: the top's registers, the
# banks' clock pins against their own registers, the tiles' clock pins and the control clock.
# One corner a session, as sign-off times them.
# SESSION_ARGS: DATABASE CORNER REPORT [WIRES], WIRES placement (default) or extracted
source [file join [file dirname [info script]] .. common load.tcl]
lassign [session_args 3] odb corner report wires

set ::env(CORNERS) $corner
set ::clock_tree_built 1
load_tile_database $odb
if {$wires eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
if {$wires ne "extracted"} {
  estimate_parasitics -placement
}

# Rising arrival at a clock pin, midway between its early and late value.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {label times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  format "%s count %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" \
    $label [llength $times] $least $mean $most [expr {$most - $least}]
}

set out [open $report w]

# REGISTERS
foreach clock {clk_core clk_ctrl} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend times [arrival $pin]
  }
  if {[llength $times] == 0} {
    utl::error FLW 961 "clock report: no register of $clock has an arrival"
  }
  puts $out "corner $corner [spread "registers_$clock" $times]"
  if {$clock eq "clk_core"} {
    set core_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
}

# BANKS
# Each bank's macro clock pins against the mean of its own registers; positive leads.
set leads {}
set pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  set name [get_full_name $macro]
  regsub {u_ram\.u_macro$} $name "" prefix
  set times {}
  foreach pin [get_pins -hierarchical ${prefix}*/CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend times [arrival $pin]
    }
  }
  set registers [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  foreach clock_pin {rclk wclk} {
    set time [arrival [get_pins $name/$clock_pin]]
    lappend pins $time
    lappend leads [expr {$registers - $time}]
  }
}
puts $out "corner $corner [spread bank_clock_pins $pins]"
puts $out "corner $corner [spread bank_lead $leads]"

# TILES
# The tile's own registers come later than its clock pin by the tile's insertion delay.
set times {}
foreach tile [get_cells -hierarchical -filter "ref_name == lidar_tile" *] {
  lappend times [arrival [get_pins [get_full_name $tile]/clk]]
}
puts $out "corner $corner [spread tile_clock_pins $times]"

# CONTROL CLOCK
set gate [get_pins -hierarchical *u_ctrl_clock_gate*/CLK]
puts $out [format "corner %s control_gate_clock_ps %.1f before_core_mean_ps %.1f" \
  $corner [arrival $gate] [expr {$core_mean - [arrival $gate]}]]
close $out

report_clock_skew -digits 1 >> $report
puts [exec cat $report]
