namespace eval m6_bands {
    variable pitch 5.76           ;# 90 M6 tracks, one VDD and one VSS strap
    variable band_width 1.92      ;# 30 M6 tracks, a third of the pitch
    variable strap_width 0.288
    variable strap_spacing 0.096
    variable strap_offset 0.3     ;# centre of the first strap above the core's lower edge
}

# The strap pairs are centred on the core. Pairs that start at the core's lower
# edge left the top rows with a VSS strap alone, and the tile then dropped 0.52%
# on VDD at peak load against its 0.4% share.
proc m6_bands::centre {} {
    variable pitch
    variable strap_width
    variable strap_spacing
    variable strap_offset

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
    set pair [expr {2 * $strap_width + $strap_spacing}]
    set pairs [expr {int(floor(($height - $pair) / $pitch)) + 1}]
    set margin [expr {($height - ($pairs - 1) * $pitch - $pair) / 2}]
    set strap_offset [format %.3f [expr {$margin + $strap_width / 2}]]
}

# Bands as {y_low y_high} in um, midway between the strap pairs and with their
# edges midway between M6 tracks. Only whole bands inside the die are kept.
proc m6_bands::bands {} {
    variable pitch
    variable band_width
    variable strap_width
    variable strap_spacing
    variable strap_offset

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
    set ys [$grid getGridY]
    set track_origin [expr {double([lindex $ys 0]) / $dbu}]
    set track_pitch [expr {double([lindex $ys 1] - [lindex $ys 0]) / $dbu}]

    # pdngen's offset places the centre of the pair's first strap.
    set pair_middle [expr {$core_bottom + $strap_offset + ($strap_width + $strap_spacing) / 2}]
    set result {}
    for {set k -1} {$pair_middle + ($k + 0.5) * $pitch < $die_top} {incr k} {
        set middle [expr {$pair_middle + ($k + 0.5) * $pitch}]
        set low [expr {$middle - $band_width / 2}]
        set steps [expr {round(($low - $track_origin) / $track_pitch - 0.5)}]
        set low [expr {$track_origin + ($steps + 0.5) * $track_pitch}]
        set high [expr {$low + $band_width}]
        if {$low >= 0 && $high <= $die_top} {
            lappend result [list [format %.3f $low] [format %.3f $high]]
        }
    }
    return $result
}

# The top routes across the tile on M6 in these bands, so routing blockages
# keep the tile's own signals out. write_abstract_lef writes these blockages
# into the LEF as obstructions, and with -bloat_occupied_layers, which ORFS's
# generate_abstract uses, it covers all of M6. The tile's views are written
# by write_views.tcl, which takes the blockages out of its session first.
proc m6_bands::reserve {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M6]
    set die [$block getDieArea]
    foreach band [bands] {
        lassign $band low high
        odb::dbObstruction_create $block $layer [$die xMin] [expr {round($low * $dbu)}] \
            [$die xMax] [expr {round($high * $dbu)}]
    }
    utl::info FLW 902 "Reserved [llength [bands]] M6 bands for the top's routing."
}
