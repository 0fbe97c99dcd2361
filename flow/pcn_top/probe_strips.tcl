source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The strip's own delay carries the hold margin at the tile's probe pins. The
# tile's Liberty view leaves out the derates of the tile's own clock and data
# paths and the slew of its clock pin, and flat timing found its probe hold
# 17 ps short of the view's with a BUFx2 here. HB4xp67 adds about 20 ps at FF.
set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
namespace eval strips {}
set strips::buffer_width [$buffer_master getWidth]
set strips::site [expr {round($plan::site_width * $dbu)}]

# STRIP ROWS
# Each row keeps the spans of its taps and endcaps, and the end of its last
# buffer. Probe indices run from west to east within each strip, so buffers
# only ever go east of that end.
set strip_top [expr {round($plan::strip_height * $dbu)}]
set strip_bottom [expr {round(($plan::die_height - $plan::strip_height) * $dbu)}]
set rows {north {} south {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    set side [expr {[$box yMax] <= $strip_top ? "south" : [$box yMin] >= $strip_bottom ? "north" : ""}]
    if {$side ne ""} {
        dict lappend rows $side [list $row [$box xMin] [$box xMax] [$box yMin]]
    }
}
set strips::taken {}
set strips::ends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcn_tile" || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend strips::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# First site at or after x in the row's span with room for one buffer.
proc strips::free_site {row_y low high x} {
    variable taken
    variable ends
    variable buffer_width
    variable site
    set x [expr {max($x, $low, [dict exists $ends $row_y] ? [dict get $ends $row_y] : 0)}]
    set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            lassign $span first last
            if {$x < $last && $x + $buffer_width > $first} {
                set x [expr {$low + (($last - $low + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    return [expr {$x + $buffer_width <= $high ? $x : ""}]
}

# BUFFERS
# One buffer a probe port, between the port and its tile pin, on VDD_PRB. Each
# goes to the strip row that lets it sit nearest its port and is fixed there,
# since global placement spread them along the thin strips and out of them.
# A placement blockage over the strips would fail the fixed cells' row check
# (DPL-0004), so logic that strays into a strip is caught by the supply count
# after detailed placement instead.
set probe_x [plan::pin_x [plan::master pcn_tile] probe*]
set worst 0
for {set index 0} {$index < 8192} {incr index} {
    set t [expr {$index / 1024}]
    set bterm [$block findBTerm "probe\[$index\]"]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block prb_strip_probe_$index]
    set buffer [odb::dbInst_create $block $buffer_master prb_strip_buffer_$index]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner

    lassign [dict get $plan::tiles $t] tile_x
    set target [expr {round(($tile_x + [dict get $probe_x "probe\[[expr {$index % 1024}]\]"]) * $dbu) - $strips::buffer_width / 2}]
    set best ""
    foreach entry [dict get $rows [expr {$t < 4 ? "north" : "south"}]] {
        lassign $entry row low high row_y
        set x [strips::free_site $row_y $low $high $target]
        if {$x ne "" && ($best eq "" || abs($x - $target) < abs([lindex $best 1] - $target))} {
            set best [list $row $x $row_y]
        }
    }
    if {$best eq ""} {
        utl::error FLW 955 "No room in the strip for the buffer of probe\[$index\]."
    }
    lassign $best row x row_y
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    dict set strips::ends $row_y [expr {$x + $strips::buffer_width}]
    set worst [expr {max($worst, abs($x - $target))}]
    foreach object [list $buffer $outer $inner] {
        $object setDoNotTouch 1
    }
}
utl::info FLW 954 [format "Placed 8192 probe strip buffers, at most %.3f um from their ports." \
    [expr {double($worst) / $dbu}]]

