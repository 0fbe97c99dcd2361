source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_reroute.tcl]
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# The same rules as the final report and sign-off, read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc report_eco_timing {stage} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 930 [format "%s %s: setup %.2f ps, hold %.2f ps" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_eco_timing routed

# STARTING POINT
remove_fillers
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)

# Routing the top again took one scan_en branch from 303 to 326 ps at the
# slow corner, against a limit of 320 ps, so slew is repaired with 10% to spare.
repair_design -slew_margin 10 -verbose

if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup
}

# Repair sees the extraction of the base route, and every net is routed again
# below, so the margin covers the difference between the two routes. A margin
# of 10 ps here left 6.7 ps at sign-off in the release run of 1.0.
set hold_margin 16
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -verbose
set_dont_use $delay_cells
report_eco_timing repaired

# PLACEMENT
eco_legalise $masters
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose

# ROUTING
eco_reroute

# FILL
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ROUTED AGAIN
# Only after the database is written: extract_parasitics drops the router's
# patches from the wires it reads, and a database written after it broke the
# minimum area and via enclosure rules in thousands of places.
# The same extraction on the new routes gives the hold that routing took back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_eco_timing rerouted
