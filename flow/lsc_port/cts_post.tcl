# After the tree builder: budgets against the built tree, then repair
# The port budgets follow the tree's mean arrival, so the constraints are read
# again once the tree and its wires stand.

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
