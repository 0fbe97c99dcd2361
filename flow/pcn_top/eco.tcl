source $::env(SCRIPTS_DIR)/load.tcl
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
# Only new and resized cells may move, so everything else is locked for the
# legaliser and given its own status back afterwards.
set changed {}
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
        lappend changed $inst
        continue
    }
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
utl::info FLW 931 "[llength $changed] new or resized cells."

detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose

# ROUTING
# With only the changed nets unrouted, detailed_route here routed every net
# again over the old wires and crashed after its first pass (560,000
# violations). With the other nets' guides removed it kept 105 M1 and M2
# spacing violations on wires it could not touch. So every signal wire is
# removed and all nets are routed again from their guides, as in the base run.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 932 "Removed the wires of $unrouted nets."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 933 "The ECO left unrouted nets."
}
if {[file size $::env(REPORTS_DIR)/6_eco_route_drc.rpt] > 0} {
    utl::error FLW 934 "The ECO left routing violations, see 6_eco_route_drc.rpt."
}

# FILL
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
