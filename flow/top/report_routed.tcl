# Timing of the routed top at one corner, on the parasitics that the open extractor wrote from
# a DEF of the layout, which the ECO and sign-off read: worst and total slack and the worst
# paths. One session a corner, since with both corners loaded the control clock would take the
# slow corner's latency up to its divider at the fast one too, and a SPEF read once serves only
# one corner.
# SESSION_ARGS: DATABASE FOLDER CORNER SPEF
source [file join [file dirname [info script]] .. common load.tcl]
lassign [session_args 4] odb folder corner spef

set ::env(CORNERS) $corner
set ::clock_tree_built 1
file mkdir $folder
load_tile_database $odb
read_spef $spef
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set summary [open $folder/summary_$corner.txt w]
puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
close $summary

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $folder/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $folder/hold_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical_$corner.txt
check_setup -verbose > $folder/check_setup_$corner.txt
puts [exec cat $folder/summary_$corner.txt]
