# LIBERTY AND DATABASE
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
set stem [file rootname [file tail $::env(REPORT_DB)]]

# CONSTRAINTS AND PARASITICS
# Before the tree, clocks are ideal and wires estimated from placement. From the
# tree to global routing, the stage's own SDC is read, whose reference pin the
# flow repaired against. After detailed routing the wires are extracted and read
# for each corner, and the SDC is read afterwards, as sign-off reads it.
set stage_sdc [file rootname $::env(REPORT_DB)].sdc
if {[regexp {^[34]_} $stem] || [string match 5_1_* $stem]} {
    if {[regexp {^[4-5]_} $stem] && [file exists $stage_sdc]} {
        read_sdc $stage_sdc
    } else {
        read_sdc $::env(TILE_SDC)
    }
    if {[string match 5_* $stem]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
} else {
    set spef [file rootname $::env(REPORT_DB)].spef
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef $::env(REPORTS_DIR)/${stem}.spef
        write_spef $spef
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/${stem}_summary.txt w]

proc line {text} {
    global out
    puts $text
    puts $out $text
}

# CELLS
set cells 0
set physical 0
set flops 0
set gates 0
set slvt 0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
    if {[string match ICG* $name]} {
        incr gates
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
line [format "cells %d placed (without %d taps and fill), %d flops, %d clock gates, %d hold cells" \
    $cells $physical $flops $gates $hold_cells]
line [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
line [format "utilization %.1f%% (cells and taps over the core)" \
    [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# TIMING
# Setup and hold at both corners, with the flow SDC's derates and uncertainty.
# Clocks are ideal before the tree.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
line [format "setup at slow: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
line [format "setup at fast: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
# scan_en only switches between shift and capture, so its paths are shown apart.
set other_starts [all_registers]
foreach port [all_inputs] {
    if {[get_name $port] ni {scan_en scan_mode}} {
        lappend other_starts $port
    }
}
set worst_other [lindex [find_timing_paths -path_delay max -scenes slow -from $other_starts] 0]
line [format "setup at slow without scan_en paths: worst %.1f ps, %s to %s" \
    [get_property $worst_other slack] \
    [get_full_name [get_property $worst_other startpoint]] \
    [get_full_name [get_property $worst_other endpoint]]]
line [format "hold at fast: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
line [format "hold at slow: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
close $out

report_checks -path_delay max -scenes slow -fields {fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stem}_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stem}_hold_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/${stem}_setup_slow_end.rpt
