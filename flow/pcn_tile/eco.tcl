source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# The final report reads its SPEF into one corner only. Here each corner gets
# its own copy, as sign-off times them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc report_eco_timing {stage} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 940 [format "%s %s: setup %.2f ps, hold %.2f ps" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    foreach margin {5 10 15 20} {
        set short 0
        foreach pin [all_registers -data_pins] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $margin} {
                incr short
            }
        }
        utl::info FLW 941 "$stage: $short register data pins under $margin ps of hold."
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

# HOLD REPAIR
# The margin covers the gap between this extraction and sign-off's, the new
# routes of every net below, and the few picoseconds that a path inside the
# tile loses in flat timing at the top (runs/tile_hold_eco.rst).
set hold_margin 20
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -verbose
set_dont_use $delay_cells

if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup
}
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
utl::info FLW 942 "[llength $changed] new or resized cells."

detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
global_connect
check_placement -verbose

# ROUTING
# Every signal wire is removed and the nets are routed again from their
# guides, as the top's ECO does. A detailed route over the old wires with only
# the changed nets open is not reliable on this router.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 943 "Removed the wires of $unrouted nets."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 944 "The ECO left unrouted nets."
}
if {[file size $::env(REPORTS_DIR)/6_eco_route_drc.rpt] > 0} {
    utl::error FLW 945 "The ECO left routing violations, see 6_eco_route_drc.rpt."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
