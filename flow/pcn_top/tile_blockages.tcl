set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

# M7 STRAPS
set straps {}
foreach net {VDD_PRB VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]

# BLOCKAGES
# Over a tile the top routes only in the M6 bands that the tile leaves open.
# The abstract closes M1 to M6, and these blockages close M7 up to the
# supply straps that reach down to the tile.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcn_tile"} {
        continue
    }
    set tile [$inst getBBox]
    set edge [$tile xMin]
    foreach strap $straps {
        lassign $strap low high
        if {$high < [$tile xMin] || $low > [$tile xMax]} {
            continue
        }
        if {$low - $clearance > $edge} {
            odb::dbObstruction_create $block $m7 $edge [$tile yMin] [expr {$low - $clearance}] [$tile yMax]
            incr count
        }
        set edge [expr {max($edge, $high + $clearance)}]
    }
    if {$edge < [$tile xMax]} {
        odb::dbObstruction_create $block $m7 $edge [$tile yMin] [$tile xMax] [$tile yMax]
        incr count
    }
}
utl::info FLW 975 "$count M7 routing blockages over the tiles."
