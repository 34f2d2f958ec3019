# SETUP REPAIR ON THE ROUTED WIRES
# Hold repair before routing runs with both corners in one session, where the control clock
# takes the slow corner's latency up to its divider at the fast corner too. It pads a few
# paths between the control and core clocks that sign-off, one corner at a time, does not
# need padded, and those then miss setup on the extracted wires by up to 12 ps. This round
# repairs them on extracted parasitics, routes the changed nets again and keeps a round only
# if it gains; fillers come after it.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_hold
utl::info FLW 951 "Routed repair: [check_placement -verbose]"
report_worst_slack -max
report_worst_slack -min
report_tns
