read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc while_unfixed {inst script} {
    $inst setPlacementStatus PLACED
    uplevel 1 $script
    $inst setPlacementStatus FIRM
}

# FAULTS
# Six faults that check_top_floorplan.py must find.

# south tile turned to face north
set tile [$block findInst u_tile_5]
while_unfixed $tile {
    set box [$tile getBBox]
    $tile setOrient R0
    $tile setLocation [$box xMin] [$box yMin]
}

# channel east of u_tile_2 widened past 12 um
set tile [$block findInst u_tile_3]
while_unfixed $tile {
    lassign [$tile getLocation] x y
    $tile setLocation [expr {$x + 3 * $dbu}] $y
}

# macro mirrored about the x axis
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_delay_line_1.* [$inst getName]]} {
        while_unfixed $inst {
            set box [$inst getBBox]
            $inst setOrient MX
            $inst setLocation [$box xMin] [$box yMin]
        }
    }
}

# macro turned so that its pins face away from its cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_delay_line_6.* [$inst getName]]} {
        while_unfixed $inst {
            set box [$inst getBBox]
            $inst setOrient MY
            $inst setLocation [$box xMax] [$box yMin]
        }
    }
}

# probe port moved off its tile pin
set bterm [$block findBTerm "probe\[0\]"]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [expr {[$box xMin] + $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus PLACED

# scan flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(SPOILED_DB)
