# Timing of a placed or routed database at each corner: worst and total slack and the worst paths.
source [file dirname [info script]]/load.tcl
# A third argument "tree" times a database with its clock tree: port budgets then count from the
# mean clock arrival, and clocks are propagated.
lassign [session_args 2] odb folder tree

file mkdir $folder
if {$tree eq "tree"} {
  set ::clock_tree_built 1
}
load_tile_database $odb $::env(TILE_SDC_FILE)
if {$tree eq "tree"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set summary [open $folder/summary.txt w]
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set tns [sta::total_negative_slack -corner $corner -max]
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $folder/setup_slow.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $folder/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
check_setup -verbose > $folder/check_setup.txt
puts [exec cat $folder/summary.txt]
