source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# REPORT_STAGE names any stage from 3_place on. Once the tree is built, the SDC
# propagates the clocks and counts port budgets from their mean arrival.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ni {3_3_place_gp 3_place}}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
read_sdc [file join [file dirname [info script]] ../../constraints/pcn_top_$mode.sdc]
source $::env(LAYER_PARASITICS_FILE)
# The routed top reads its extracted parasitics; every other stage estimates
# them from placement, since the global routes are not kept in the database.
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# TIMING
# Mission mode, setup at the slow corner and hold at the fast one.
puts "\nSETUP AT SLOW"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

puts "\nHOLD AT FAST"
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -min -digits 1

if {$::clock_tree_built} {
    puts "\nCLOCKS"
    report_clock_min_period
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -include_internal_latency -digits 1
}

puts "\nCHECKS"
check_setup -verbose
report_check_types -max_slew -max_capacitance -violators

# CELLS
set block [ord::get_db_block]
set counts {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[string match prb_strip_buffer_* [$inst getName]]} {
        dict incr counts strip
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts "\nCELLS"
puts [format "standard cells %d (flops %d, strip buffers %d), taps %d, macros and tiles %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts strip] [dict get $counts taps] [dict get $counts macros]]
puts [format "SLVT share %.1f%%" [expr {100.0 * ([dict exists $counts slvt] ? [dict get $counts slvt] : 0) / [dict get $counts cells]}]]
puts [format "cell area %.1f um2 on %.1f um2 of rows, %.1f%% utilization" $area $row_area [expr {100.0 * $area / $row_area}]]
report_design_area

puts "\nPLACEMENT"
check_placement -verbose
source [file join [file dirname [info script]] supplies.tcl]
supplies::count
