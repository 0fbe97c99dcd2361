namespace eval supplies {
    variable prefix prb_strip_
}

proc supplies::in_region {inst} {
    if {![$inst isPlaced]} {
        return 0
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach side {north south} {
        set region [[ord::get_db_block] findRegion PD_PRB_$side]
        if {$region eq "NULL"} {
            continue
        }
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc supplies::physical {inst} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# VDD_PRB for the tiles and for the strip cells, VDD for the rest, VSS for all.
proc supplies::expected {inst} {
    variable prefix
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "pcn_tile" || [string match ${prefix}* $name]} {
        return VDD_PRB
    }
    if {[physical $inst] && [in_region $inst]} {
        return VDD_PRB
    }
    return VDD
}

proc supplies::net {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    return $net
}

# add_global_connection -region left a region's cells on the first rule's net
# without an error, so the strip cells carry a name prefix and the rules match
# on names.
proc supplies::connect {} {
    variable prefix
    set block [ord::get_db_block]
    supplies::net VDD POWER
    supplies::net VDD_PRB POWER
    supplies::net VSS GROUND

    # Taps and fill that the flow put in the strips take the prefix.
    foreach inst [$block getInsts] {
        if {[physical $inst] && [in_region $inst] && ![string match ${prefix}* [$inst getName]]} {
            $inst rename ${prefix}[$inst getName]
        }
    }

    add_global_connection -net VDD_PRB -inst_pattern {^u_tile_[0-9]+$} -pin_pattern {^VDD$} -power -defer_connection
    add_global_connection -net VDD_PRB -inst_pattern "^${prefix}.*" -pin_pattern {^VDD$} -power -defer_connection
    add_global_connection -net VDD -inst_pattern "^(?!u_tile_\[0-9\]+$|${prefix}).*" -pin_pattern {^VDD$} -power \
        -defer_connection
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground -defer_connection

    # Instances marked dont_touch, such as the strip buffers, refuse new
    # connections, so the mark is lifted while they are made.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Counts supply pins by net and stops on one that is open or on the wrong net.
# Once the cells are placed, logic in a strip is a fault too: it would be
# switched off with the tiles.
proc supplies::count {{placed 0}} {
    variable prefix
    set block [ord::get_db_block]
    set counts {}
    set faults 0
    foreach inst [$block getInsts] {
        set supply [expected $inst]
        if {$placed && $supply eq "VDD" && [in_region $inst]} {
            incr faults
            utl::warn FLW 960 "[$inst getName] ([[$inst getMaster] getName]) lies in a PD_PRB strip."
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set want [expr {$type eq "POWER" ? $supply : "VSS"}]
            set net [$iterm getNet]
            set have [expr {$net eq "NULL" ? "open" : [$net getName]}]
            dict incr counts "$want $have"
            if {$have ne $want} {
                incr faults
                if {$faults <= 20} {
                    utl::warn FLW 961 "[$inst getName]/[[$iterm getMTerm] getName] is on $have, not $want."
                }
            }
        }
    }
    dict for {key count} $counts {
        lassign $key want have
        utl::info FLW 962 [format "%-8s pins on %-8s %8d" $want $have $count]
    }
    if {$faults} {
        utl::error FLW 963 "$faults supply pins open or on the wrong net."
    }
    utl::info FLW 964 "Every supply pin is on its net."
}
