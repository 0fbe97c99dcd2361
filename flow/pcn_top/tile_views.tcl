set corner $::env(TILE_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# TIMING VIEW
# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output. The tile's flow SDC is read without driving cells, which
# write_timing_model would count into every arc.
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(TILE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::pcn_port_drivers 0
set ::pcn_mode views
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common timing_view.tcl]
pcn_write_timing_view pcn_tile_$corner pcn_tile $views/pcn_tile_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ABSTRACT
# write_abstract_lef gives the pins. Its obstructions follow only what is
# drawn so far, which before routing leaves M2 to M5 open, so they are
# replaced: M1 to M5 closed, and M6 closed except the reserved bands (the
# tile's own M6 blockages) and its supply straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set clearance 0.05

set open {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend open [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend open [list [expr {double([$box yMin]) / $dbu - $clearance}] \
                    [expr {double([$box yMax]) / $dbu + $clearance}]]
            }
        }
    }
}
if {![llength $open]} {
    utl::error FLW 940 "The tile database has no M6 bands or straps."
}

set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
}
append obstruction "    LAYER M6 ;\n"
set edge 0.0
foreach span [lsort -real -index 0 $open] {
    lassign $span low high
    if {$low - $edge > 0.05} {
        append obstruction [format "      RECT 0 %.3f %.3f %.3f ;\n" $edge $width $low]
    }
    set edge [expr {max($edge, $high)}]
}
if {$height - $edge > 0.05} {
    append obstruction [format "      RECT 0 %.3f %.3f %.3f ;\n" $edge $width $height]
}
append obstruction "  END\n"

set raw $views/pcn_tile.raw.lef
write_abstract_lef $raw
set file [open $raw]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    utl::error FLW 941 "No OBS section in $raw."
}
lassign $span first last
set text "[string range $text 0 $first]$obstruction[string range $text [expr {$last + 1}] end]"
set file [open $views/pcn_tile.lef w]
puts -nonewline $file $text
close $file
utl::info FLW 942 "Tile abstract [format %.3f $width] x [format %.3f $height] um, [llength $open] open M6 spans."
