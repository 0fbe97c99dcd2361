namespace eval tile_pins {
    variable block [ord::get_db_block]
    variable tech [[ord::get_db] getTech]
    variable dbu [$block getDbUnitsPerMicron]
}

# Track coordinate nearest to x (um) on a vertical layer, in um.
proc tile_pins::on_track {layer_name x} {
    variable block
    variable tech
    variable dbu
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set xs [$grid getGridX]
    set origin [lindex $xs 0]
    set step [expr {[lindex $xs 1] - $origin}]
    set index [expr {round(($x * $dbu - $origin) / double($step))}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# Pin shape: the layer's width, and deep enough for its minimum area.
proc tile_pins::pin_size {layer_name} {
    variable tech
    variable dbu
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {max(0.1, [$layer getArea] / $width)}]
    return [list $width [format %.3f $depth]]
}

proc tile_pins::place {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] \
        -pin_size [pin_size $layer] -force_to_die_boundary
}

# EDGES
set core [$tile_pins::block getCoreArea]
set die [$tile_pins::block getDieArea]
set core_left [expr {double([$core xMin]) / $tile_pins::dbu}]
set core_width [expr {double([$core dx]) / $tile_pins::dbu}]
set north [expr {double([$die yMax]) / $tile_pins::dbu}]
set south [expr {double([$die yMin]) / $tile_pins::dbu}]

# NORTH: PROBES
# The north edge is the top's outer edge in the R0 view. 1,024 pins over the
# core width leave 83 nm each, less than two M5 tracks, so even bits go on M5
# and odd bits on M3.
set probes [llength [get_ports {probe[*]}]]
set probe_pitch [expr {$core_width / $probes}]
for {set bit 0} {$bit < $probes} {incr bit} {
    set layer [expr {$bit % 2 ? "M3" : "M5"}]
    set x [expr {$core_left + ($bit + 0.5) * $probe_pitch}]
    tile_pins::place "probe\[$bit\]" $layer $x $north
}

# SOUTH: LANES, CONTROL AND SCAN
# West to east on the inner edge, with trace_clk at its middle.
set lanes [llength [get_ports {lane[*]}]]
set west {}
set east {}
for {set bit 0} {$bit < $lanes / 2} {incr bit} {
    lappend west "lane\[$bit\]"
}
lappend west {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]}
lappend west cfg_shift cfg_in cfg_update trace_rst_n
lappend east scan_en scan_mode cfg_out
lappend east {scan_in[2]} {scan_out[2]} {scan_in[3]} {scan_out[3]}
for {set bit [expr {$lanes / 2}]} {$bit < $lanes} {incr bit} {
    lappend east "lane\[$bit\]"
}

set south_pins [concat $west trace_clk $east]
set south_pitch [expr {$core_width / ([llength $south_pins] + 1)}]
set middle [expr {$core_left + $core_width / 2}]
set clock_slot [llength $west]
set slot 0
foreach name $south_pins {
    set x [expr {$middle + ($slot - $clock_slot) * $south_pitch}]
    tile_pins::place $name M5 $x $south
    incr slot
}

# Every port must have been named above.
foreach bterm [$tile_pins::block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 901 "Port [$bterm getName] has no place in pins.tcl."
    }
}
