# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree exists, so that every port delay counts from the
# mean clock arrival at the registers; before that, the inputs' hold looked short by the tree's
# whole latency and the repair padded every input path.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after the tree: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
