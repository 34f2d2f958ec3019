# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree, so only setup is repaired here, against the
# slow corner with the constraints' derates; then the cells are legalized again.
# This step starts a new session, which has not yet barred the cells that the
# flow leaves out (delay cells among them, which repair would put on ports).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns
