# Timing of a placed or routed database at each corner: worst and total slack and the worst paths.
source [file dirname [info script]]/load.tcl
# A third argument "tree" times a database with its clock tree: port budgets then count from the
# mean clock arrival, and clocks are propagated. A fourth gives the wires: "placement" (default),
# "global" for the global routes, or "extracted" for a routed database.
lassign [session_args 2] odb folder tree wires
if {$wires eq ""} {
  set wires placement
}

file mkdir $folder
if {$tree eq "tree"} {
  set ::clock_tree_built 1
}
# Extracted wires come before the constraints, as in sign-off, so that the register standing for
# the mean clock arrival is picked on the real wires.
# The parasitics reach the timer through a SPEF file.
if {$wires eq "extracted"} {
  load_tile_database $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/extracted.spef
  read_spef $folder/extracted.spef
  read_sdc $::env(TILE_SDC_FILE)
} else {
  load_tile_database $odb $::env(TILE_SDC_FILE)
}
if {$tree eq "tree"} {
  set_propagated_clock [all_clocks]
}
switch $wires {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted {}
  default { error "unknown wires '$wires'" }
}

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
