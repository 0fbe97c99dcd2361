# Port budgets count from the mean clock arrival, so the SDC is read again once
# the tree is built, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD
# The probe and chain hold paths need about 30 ps each, three BUFx2 or one HB4
# delay cell. The platform bars the HB cells with the other *xp* cells, so they
# are freed for hold repair alone, and barred again so that later buffering and
# setup repair do not pick them.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

global_connect
detailed_placement
check_placement -verbose
