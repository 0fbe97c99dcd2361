source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TILES
# Tiles and macros are found by master and hierarchy, not by typed paths.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcn_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> t]} {
        dict set tiles $t $inst
    }
}
if {[dict size $tiles] != 8} {
    utl::error FLW 952 "Found [dict size $tiles] pcn_tile instances, not 8."
}
dict for {t inst} $tiles {
    lassign [dict get $plan::tiles $t] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# SRAM MACROS
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {u_delay_line_(\d+)\.} [$inst getName] -> t]} {
        dict set rams $t $inst
    }
}
if {[dict size $rams] != 8} {
    utl::error FLW 953 "Found [dict size $rams] fakeregfile_64x64 instances under u_delay_line_*, not 8."
}
dict for {t inst} $rams {
    lassign [dict get $plan::rams $t] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ROWS
# Only the spine and the strips carry cells. The channels are left to routing.
# Rows stop short of the tile rows. Along the spine's edges, which are also
# the PD_PRB region edges, pdngen leaves a rail without vias, and short rows
# in the channels would get no strap of one of their nets.
set margin [expr {$plan::edge_rows * $plan::row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [plan::um [$box yMin]]
    set high [plan::um [$box yMax]]
    set in_strip [expr {$high <= $plan::strip_height - $margin + 1e-6 \
        || $low >= $plan::die_height - $plan::strip_height + $margin - 1e-6}]
    set in_spine [expr {$low >= $plan::spine_low + $margin - 1e-6 && $high <= $plan::spine_high - $margin + 1e-6}]
    if {!$in_strip && !$in_spine} {
        odb::dbRow_destroy $row
    }
}

# PD_PRB REGIONS
# Everything outside the spine: both tile rows and both probe strips. pdngen
# takes one rectangle a region, so the domain has a region on each side.
foreach {side low high} [list north $plan::spine_high $plan::die_height south 0.0 $plan::spine_low] {
    set region [odb::dbRegion_create $block PD_PRB_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region 0 [dbu $low] [dbu $plan::die_width] [dbu $high]
}

# PINS
# Probe pins sit on the die edge in line with their tile pins, lanes on the
# east edge across the spine, and the rest on the west edge across the spine.
# place_pin takes the pin's centre, so each is set in by half its depth.
# Each probe port takes the layer and width of its tile pin, which alternate
# between M5 and M3: all on M5, neighbours 0.084 um apart broke the M5 spacing
# and end-of-line rules at the die edge.
set probe_x [plan::pin_x [plan::master pcn_tile] probe*]
set probe_shape [plan::pin_shape [plan::master pcn_tile] probe*]
dict for {t inst} $tiles {
    lassign [dict get $plan::tiles $t] x
    set y [expr {$t < 4 ? $plan::die_height - $plan::pin_depth / 2 : $plan::pin_depth / 2}]
    for {set i 0} {$i < 1024} {incr i} {
        set local [dict get $probe_x "probe\[$i\]"]
        lassign [dict get $probe_shape "probe\[$i\]"] layer width
        place_pin -pin_name "probe\[[expr {1024 * $t + $i}]\]" -layer $layer \
            -location [list [expr {$x + $local}] $y] -pin_size [list $width $plan::pin_depth]
    }
}

# Each pin centre lies on an M4 track (offset 0.012 um), or the router may
# find no access to it: 384 of the 513 lane pins failed so.
proc spread_pins {names x} {
    set count [llength $names]
    set pitch [expr {floor($plan::spine_height / ($count + 1) / $plan::m4_pitch) * $plan::m4_pitch}]
    set y [expr {$plan::spine_high - ($plan::spine_height - ($count - 1) * $pitch) / 2}]
    set y [expr {$plan::m4_offset + round(($y - $plan::m4_offset) / $plan::m4_pitch) * $plan::m4_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $plan::pin_depth 0.024]
        set y [expr {$y - $pitch}]
    }
}

set east {}
for {set i 0} {$i < 256} {incr i} {
    lappend east "trace_lane\[$i\]"
}
lappend east trace_valid
for {set i 256} {$i < 512} {incr i} {
    lappend east "trace_lane\[$i\]"
}
spread_pins $east [expr {$plan::die_width - $plan::pin_depth / 2}]

set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(probe|trace_lane)\[|^trace_valid$} $name] && [$bterm getSigType] eq "SIGNAL"} {
        lappend west $name
    }
}
spread_pins [lsort -dictionary $west] [expr {$plan::pin_depth / 2}]
