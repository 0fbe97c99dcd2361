read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

switch $::env(SPOIL_KIND) {
    slvt {
        # Every third standard cell is moved to its SLVT twin, a third of the cells in all.
        if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
            read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        }
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            if {[incr index] % 3} {
                continue
            }
            set master [$db findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        puts "swapped $swapped cells to SLVT"
        if {!$swapped} {
            error "no cell was swapped"
        }
    }
    outline {
        # The die grows by 1 um to the east.
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]]
        puts "die now [expr {double([$die xMax] + $dbu) / $dbu}] um wide"
    }
    channel {
        # The second tile of the north row moves 5 um east.
        set tile [$block findInst u_tile_1]
        if {$tile eq "NULL"} {
            error "no instance u_tile_1"
        }
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        $tile setLocation [expr {$x + 5 * $dbu}] $y
        puts "u_tile_1 moved 5 um east"
    }
    default {
        error "unknown spoil $::env(SPOIL_KIND)"
    }
}

write_db $::env(SPOIL_OUT)
