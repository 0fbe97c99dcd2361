# Port budgets count from the mean clock arrival, so the SDC is read again once
# the tree is built, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
