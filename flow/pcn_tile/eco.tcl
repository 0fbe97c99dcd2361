source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_reroute.tcl]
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
# The margin is the plan's (section Hold margins): the tile's 10 ps of hold at
# sign-off and in flat timing, plus the 3.9 ps that routing every net again
# took back in release 1.2 (20 ps repaired, +16.1 ps at sign-off). Flat timing
# read the tile's own paths at the tile's sign-off figure there, so nothing is
# added for the top. At 20 ps the repair had served nearly every scan step and
# configuration shift, whose hold without a cell is about 16 ps
# (runs/hold_cells.rst).
set hold_margin 14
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
eco_legalise $masters
global_connect
check_placement -verbose

# ROUTING
eco_reroute

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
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
