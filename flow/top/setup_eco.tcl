# Setup repair on the routed top after the clock ECO, which moves clock arrivals by up to a few
# stages: the functional mode at the slow corner on extracted wires, with the touched nets
# routed again, aiming SETUP_ECO_MARGIN_PS beyond zero to leave room for the hold ECO.
# SESSION_ARGS: INPUT OUTPUT
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common extract.tcl]
lassign [session_args 2] input output

set ::env(CORNERS) slow
set ::clock_tree_built 1
load_tile_database $input
::via_resistances
set constraints [file dirname $::env(TOP_SDC_FILE)]
read_sdc $constraints/func.sdc
read_sdc $constraints/func_case.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_hold \
  -setup_margin $::env(SETUP_ECO_MARGIN_PS)
utl::info FLW 998 "Setup ECO: [check_placement -verbose]"
report_worst_slack -max
filler_placement $::env(FILL_CELLS)
global_connect
write_db $output
