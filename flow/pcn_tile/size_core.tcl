read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# TARGETS
set utilization 0.52
set aspect [expr {100.0 / 85.0}]    ;# height over width
set margin 1.08                     ;# die to core, four rows
set tap_distance 25.0               ;# the platform's tapcell distance

# SITE GRID
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AREA WITH SCAN TWINS
# The scan swap runs after the floorplan is sized, so each flop is counted at
# the area of the scan flop that will replace it.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# TAPS
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]

proc core_size {area} {
    global utilization aspect site_width row_height
    set width [expr {sqrt($area / $utilization / $aspect)}]
    set height [expr {$width * $aspect}]
    set width [expr {round($width / $site_width) * $site_width}]
    set height [expr {round($height / $row_height) * $row_height}]
    return [list $width $height]
}

# Two passes, as the tap count follows the core size. Each row has an endcap at
# either end, and the platform staggers its taps so that a row holds one in
# every two tap distances.
lassign [core_size $cell_area] core_width core_height
set rows [expr {int(round($core_height / $row_height))}]
set taps [expr {int(round($rows * (2 + $core_width / (2 * $tap_distance))))}]
set total_area [expr {$cell_area + $taps * $tap_area}]
lassign [core_size $total_area] core_width core_height

set core_x1 [format %.3f [expr {$margin + $core_width}]]
set core_y1 [format %.3f [expr {$margin + $core_height}]]
set die_x1 [format %.3f [expr {2 * $margin + $core_width}]]
set die_y1 [format %.3f [expr {2 * $margin + $core_height}]]
set start_utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]

# OUTPUT
set text ""
append text [format "# %d cells, %d flops counted as scan flops, %d taps\n" \
    [llength [$block getInsts]] $flops $taps]
append text [format "# cell area %.1f um2 on a core of %.3f x %.3f um, %.1f%% utilization\n" \
    $total_area $core_width $core_height $start_utilization]
append text "export CORE_AREA = $margin $margin $core_x1 $core_y1\n"
append text "export DIE_AREA = 0 0 $die_x1 $die_y1\n"

set file [open $::env(WORK_HOME)/core_area.mk w]
puts -nonewline $file $text
close $file
puts -nonewline $text
