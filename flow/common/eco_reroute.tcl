# LOCK AND LEGALISE
# Only new and resized cells may move, so every other cell is locked for the
# legaliser and given its own status back afterwards. The masters dict maps
# each instance name to its master before repair.
proc eco_legalise {masters} {
    set block [ord::get_db_block]
    set changed 0
    set status [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
            incr changed
            continue
        }
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    utl::info FLW 942 "$changed new or resized cells."

    detailed_placement
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
}

# REROUTE
# Every signal wire is removed and all nets are routed again from their
# guides. On the top, with only the changed nets unrouted, detailed_route
# routed every net again over the old wires and crashed after its first pass
# (560,000 violations). With the other nets' guides removed it kept 105 M1 and
# M2 spacing violations on wires it could not touch.
proc eco_reroute {} {
    set block [ord::get_db_block]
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
}
