# TARGETS
namespace eval plan {
    variable channel 10.0          ;# between tiles, 12 at most
    variable side 20.0             ;# west and east of the tile rows
    variable strip 6.0             ;# probe buffer strip
    variable spine 100.0           ;# two bump rows
    variable register_rows 16      ;# between a north tile's lane pins and its macro
    variable edge_rows 4           ;# rows left empty beside the tile rows
    variable inset_rows 2          ;# core inside the north and south die edges
    variable pin_room 10.8         ;# from the lane pins' centre to the macro's pin edge
    variable x_grid 0.432          ;# sites (0.054) and M5 tracks (0.048) together
    variable m4_pitch 0.048
    variable m4_offset 0.012       ;# first horizontal M4 track
    variable bump_pitch 50.0
    variable pin_depth 0.24
}

proc plan::um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc plan::nearest {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc plan::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 950 "No LEF for $name."
    }
    return $master
}

# Pin centres of a master, in um from its origin.
proc plan::pin_x {master pattern} {
    set result {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        dict set result [$mterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return $result
}

# Layer and width of each pin of a master, in um.
proc plan::pin_shape {master pattern} {
    set result {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set result [$mterm getName] [list [[$box getTechLayer] getName] [um [$box getDX]]]
            }
        }
    }
    return $result
}

# Three bands follow the bump rows: the north tiles, the spine and the south
# tiles, with a probe buffer strip between each tile row and the die edge.
proc plan::compute {} {
    variable channel
    variable side
    variable strip
    variable spine
    variable register_rows
    variable pin_room
    variable x_grid
    variable m4_pitch

    set tile [master pcn_tile]
    set ram [master fakeregfile_64x64]
    set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
    variable row_height [um [$site getHeight]]
    variable site_width [um [$site getWidth]]
    variable inset_rows
    variable core_inset [expr {$inset_rows * $row_height}]

    # TILES
    variable tile_width [um [$tile getWidth]]
    variable tile_height [um [$tile getHeight]]
    variable tile_pitch [nearest [expr {$tile_width + $channel}] $x_grid]
    variable channel_width [expr {$tile_pitch - $tile_width}]
    variable west [up $side $x_grid]

    # BANDS, BOTTOM TO TOP
    variable strip_height [up $strip $row_height]
    variable band_height [up $tile_height $row_height]
    variable spine_height [up $spine $row_height]
    variable spine_low [expr {$strip_height + $band_height}]
    variable spine_high [expr {$spine_low + $spine_height}]
    variable die_height [expr {2 * $strip_height + 2 * $band_height + $spine_height}]
    variable die_width [up [expr {$west + 3 * $tile_pitch + $tile_width + $side}] $x_grid]

    # Tiles 0 to 3 face north at R0 and 4 to 7 face south at MX, both flush
    # with the spine so that their lane pins sit on its edge.
    variable tiles {}
    for {set t 0} {$t < 8} {incr t} {
        set x [expr {$west + ($t % 4) * $tile_pitch}]
        if {$t < 4} {
            dict set tiles $t [list $x $spine_high R0]
        } else {
            dict set tiles $t [list $x [expr {$spine_low - $tile_height}] MX]
        }
    }

    # MACROS
    # A macro sits under its tile's lane pins, R0 with its pins (west edge)
    # facing the lane pins' centre, where its write and read registers go.
    variable ram_width [um [$ram getWidth]]
    variable ram_height [um [$ram getHeight]]
    set lanes [dict values [pin_x $tile lane*]]
    variable lane_centre [expr {([tcl::mathfunc::min {*}$lanes] + [tcl::mathfunc::max {*}$lanes]) / 2}]
    set register_room [expr {$register_rows * $row_height}]
    variable rams {}
    dict for {t place} $tiles {
        lassign $place x
        set ram_x [nearest [expr {$x + $lane_centre + $pin_room}] $site_width]
        if {$t < 4} {
            set ram_y [expr {floor(($spine_high - $register_room - $ram_height) / $m4_pitch) * $m4_pitch}]
        } else {
            set ram_y [up [expr {$spine_low + $register_room}] $m4_pitch]
        }
        dict set rams $t [list $ram_x $ram_y R0]
    }
}

plan::compute
