# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree; here only setup is repaired, then the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns
