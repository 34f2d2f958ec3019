# Static drop of a block's own grid, an estimate before sign-off: power from a fixed input
# activity on the slow libraries, every supply pin taken as a source.
# SESSION_ARGS: DATABASE REPORT ACTIVITY
source [file dirname [info script]]/load.tcl
lassign [session_args 3] odb report activity

set ::clock_tree_built 1
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity $activity
set_power_activity -input_port clk -activity 2
report_power > $report.power

set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open $report w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report.$net.csv
  set worst 0.0
  set channel [open $report.$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $channel
  puts $out [format "%s worst_drop_mv %.2f worst_drop_pct %.2f input_activity %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $activity]
}
close $out
puts [exec cat $report]
