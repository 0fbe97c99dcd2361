source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] supplies.tcl]

# GLOBAL CONNECTIONS
# pdngen connects again on its own and warns once for each dont_touch strip
# buffer, which supplies::connect has already connected.
supplies::connect
suppress_message ODB 383

# DOMAINS
# VDD_PRB is a secondary net of the spine only for the M9 straps that join
# the two tile rows.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PRB
set_voltage_domain -name PD_PRB_north -region PD_PRB_north -power VDD_PRB -ground VSS
set_voltage_domain -name PD_PRB_south -region PD_PRB_south -power VDD_PRB -ground VSS

# M9 SLOTS
# M9 is an even array of 1.6 um straps, 19 slots to a bump column, so that
# nine slots of the same pattern lie under every pad. The slots alternate
# between the band's supply and VSS and run on through the band edges. In the
# spine, the supply slot midway between two pads carries VDD_PRB across. One
# stripe command lays the slots of two columns, because pdngen keeps straps of
# separate commands 2 um apart.
set slots 19
set m9_width 1.6
set m9_spacing 1.03                ;# 19 slots in 49.97 um
set m9_pitch [expr {$m9_width + $m9_spacing}]
set west_bump [expr {$plan::die_width / 2 - 3.5 * $plan::bump_pitch}]
set first_slot [expr {-int(floor(($west_bump - $m9_width / 2) / $m9_pitch))}]

proc m9_nets {supply} {
    set nets {}
    for {set slot $::first_slot} {$slot < $::first_slot + 2 * $::slots} {incr slot} {
        set net [expr {$slot % 2 ? "VSS" : $supply}]
        if {$net eq "VDD" && $slot % $::slots in {8 9}} {
            set net VDD_PRB
        }
        lappend nets $net
    }
    return $nets
}

proc add_m9_slots {grid supply} {
    add_pdn_stripe -grid $grid -layer M9 -width $::m9_width -spacing $::m9_spacing -nets [m9_nets $supply] \
        -pitch [expr {2 * $plan::bump_pitch}] -offset [expr {$::west_bump + $::first_slot * $::m9_pitch}]
}

# M7 PAIRS
# Supply and ground straps go in adjacent pairs, sixteen to a tile pitch, so
# that every tile and SRAM macro sees the same pattern. The IR analysis draws
# a macro's current at the middle of each supply pin, so one pair crosses each
# tile's centre. The pairs come every 5.37 um because the strip rails carry
# the probe buffers' current to them on M1 and M2 alone. The spine keeps every
# other pair, those that cross the middle of a macro.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {$plan::tile_pitch / 16}]
set pair_x [expr {fmod($plan::west + $plan::tile_width / 2, $m7_pitch)}]
set m7_offset [expr {$pair_x - ($m7_width + $m7_spacing) / 2}]
lassign [dict get $plan::rams 0] ram_x
set ram_pair [expr {round(($ram_x + $plan::ram_width / 2 - $pair_x) / $m7_pitch) % 2}]
set spine_m7_offset [expr {$m7_offset + $ram_pair * $m7_pitch}]

# SPINE GRID
define_pdn_grid -name spine -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $m7_pitch}] \
    -offset $spine_m7_offset -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 -nets {VDD VSS}
add_m9_slots spine VDD
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# PD_PRB GRID
# No M5 or M6 here: those would land in the M6 bands that the tiles leave to
# the top's routing. The strip rails go straight up to M7.
define_pdn_grid -name prb -voltage_domains {PD_PRB_north PD_PRB_south} -pins {M8 M9}
add_pdn_stripe -grid prb -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid prb -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid prb -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -nets {VDD_PRB VSS}
add_pdn_stripe -grid prb -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 -nets {VDD_PRB VSS}
add_m9_slots prb VDD_PRB
add_pdn_connect -grid prb -layers {M1 M2}
add_pdn_connect -grid prb -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid prb -layers {M7 M8}
add_pdn_connect -grid prb -layers {M8 M9} -cut_pitch 0.114

# TILES
# One macro grid for each row of tiles, in the domain of its region.
set rows {north {} south {}}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pcn_tile"} {
        set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        set die [[ord::get_db_block] getDieArea]
        dict lappend rows [expr {2 * $centre > [$die yMin] + [$die yMax] ? "north" : "south"}] [$inst getName]
    }
}
dict for {side tiles} $rows {
    define_pdn_grid -name tiles_$side -macro -instances $tiles -voltage_domains PD_PRB_$side -halo {0 0 0 0}
    add_pdn_connect -grid tiles_$side -layers {M6 M7} -cut_pitch 0.078
}

# SRAM MACROS
# Each macro takes its current through M4 rails, so dense M5 straps pick them
# up and carry it to the spine's M6 straps and the M7 pairs over the macro.
# The M5 straps keep 1.5 um clear of the signal pins on the west edge.
define_pdn_grid -name rams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.12 -pitch 0.48 -offset 1.62 -nets {VDD VSS}
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# BUILD
pdngen

# BAND JOINS
# pdngen stops the spine's straps 1 um short of the PD_PRB regions, and drops
# the VDD_PRB slots of the spine, which meet no VDD_PRB strap there. Where a
# slot's next strap belongs to the same net, a patch of the strap's width
# fills the gap between them.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set overlap [expr {round([$block getDbUnitsPerMicron])}]
set pieces {}
foreach name {VDD VDD_PRB VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $name]
            }
        }
    }
}
set joins {}
dict for {span column} $pieces {
    lassign $span left right
    set column [lsort -integer -index 0 $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        set name [lindex $lower 2]
        if {$name eq [lindex $upper 2]} {
            dict lappend joins $name [list $left [expr {[lindex $lower 1] - $overlap}] $right \
                [expr {[lindex $upper 0] + $overlap}]]
        }
    }
}
dict for {name boxes} $joins {
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $wire $m9 {*}$box STRIPE
    }
}

# The flow runs pdngen once more after this file. With the specification
# reset, that run adds nothing and leaves the joins in place.
pdngen -reset

# CHECKS
supplies::count
