# LIBERTY AND DATABASE
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(REPORT_DB)
# From the clock tree on, the SDC is read as POST_CTS_TCL reads it.
if {[string match 4_* [file tail $::env(REPORT_DB)]]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname [file tail $::env(REPORT_DB)]]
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
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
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
}
set core [$block getCoreArea]
set die [$block getDieArea]
line [format "cells %d placed (without %d taps and fill), %d flops, %d clock gates" $cells $physical $flops $gates]
line [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
line [format "utilization %.1f%% (cells and taps over the core)" \
    [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# TIMING
# Setup at the slow corner and hold at the fast one, with the flow SDC's derates
# and uncertainty. Clocks are ideal before the tree.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
line [format "setup at slow: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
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
close $out

report_checks -path_delay max -scenes slow -fields {fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stem}_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stem}_hold_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/${stem}_setup_slow_end.rpt
