namespace eval scan_stitch {
    variable band_height 2.7      ;# serpentine band, ten rows
    variable buffer_cell BUFx2_ASAP7_75t_L
}

proc scan_stitch::dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc scan_stitch::loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend result $iterm
        }
    }
    return $result
}

proc scan_stitch::drivers {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend result $iterm
        }
    }
    return $result
}

proc scan_stitch::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_stitch::pin_of {inst io_type} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io_type} {
            return $iterm
        }
    }
    return ""
}

proc scan_stitch::net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch::safe_name {name} {
    return [string map {[ _ ] ""} $name]
}

# Removes a net that lost its loads, with the tie cells and buffers that drove only it.
proc scan_stitch::prune {net} {
    if {[llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    set feeding {}
    foreach iterm [drivers $net] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set input [pin_of $inst INPUT]
        if {$input ne "" && [$input getNet] ne "NULL"} {
            lappend feeding [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach upstream $feeding {
        prune $upstream
    }
}

# A new port buffer beside the port's pin, inside the core.
proc scan_stitch::new_buffer {bterm} {
    variable buffer_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set name [safe_name [$bterm getName]]_port_buffer
    set inst [odb::dbInst_create $block $master $name]

    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The net that carries an input port's signal past its port buffer.
proc scan_stitch::input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set existing [loads $net]
    if {[llength $existing] == 1 && [is_buffer [[lindex $existing 0] getInst]]} {
        set output [pin_of [[lindex $existing 0] getInst] OUTPUT]
        return [net_of $output [safe_name $port]_buffered]
    }

    set buffer [new_buffer $bterm]
    set buffered [odb::dbNet_create $block [safe_name $port]_buffered]
    foreach iterm $existing {
        $iterm disconnect
        $iterm connect $buffered
    }
    [pin_of $buffer INPUT] connect $net
    [pin_of $buffer OUTPUT] connect $buffered
    return $buffered
}

# Drives an output port from source through a port buffer.
proc scan_stitch::drive_output {port source} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
        $bterm disconnect
        set net NULL
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [safe_name $port]]
        $bterm connect $net
    }
    set driver [lindex [drivers $net] 0]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set input [pin_of [$driver getInst] INPUT]
        set old [$input getNet]
        $input disconnect
        $input connect $source
        if {$old ne "NULL"} {
            prune $old
        }
        return
    }

    if {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set buffer [new_buffer $bterm]
    [pin_of $buffer INPUT] connect $source
    [pin_of $buffer OUTPUT] connect $net
}

# The clock branch of a scan flop: the clock gate whose output drives its clock
# pin, or 'tree' for a flop on the clock port's own net. The tree is not built
# yet, so the nets run straight from the port or the gate.
proc scan_stitch::branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return open
    }
    foreach driver [drivers $net] {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
    }
    return tree
}

# Serpentine over flops {inst x y}, in bands of band_height: upward, or
# downward, with the direction along x turning at each band.
proc scan_stitch::serpentine {flops direction} {
    variable band_height
    set band [expr {$band_height * [dbu]}]
    set bands {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend bands [expr {int($y / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set result {}
    set step 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$step % 2} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        incr step
    }
    return $result
}

# Order within one chain's strip. Scan data from QN to SI has no cell between
# the flops, so its hold margin is the clock-to-output less the skew between
# the two clock pins; a step between two clock branches has less common clock
# path and more of the derates' spread, and needed a hold delay cell for most
# such steps (runs/hold_cells.rst). The chain therefore runs up the strip
# through the flops of the register tree, then down it one clock gate's flops
# after another, the gates taken from north to south by the mean height of
# their flops, so that it changes branch about once for each gate and both
# ends lie near the south edge.
proc scan_stitch::order {flops} {
    set tree {}
    set gated [dict create]
    foreach flop $flops {
        set key [branch [lindex $flop 0]]
        if {$key eq "tree"} {
            lappend tree $flop
        } else {
            dict lappend gated $key $flop
        }
    }
    set groups {}
    dict for {key members} $gated {
        set sum 0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 2]}]
        }
        lappend groups [list $key [expr {$sum / [llength $members]}]]
    }
    set sequence [serpentine $tree up]
    foreach group [lsort -integer -decreasing -index 1 $groups] {
        lappend sequence {*}[serpentine [dict get $gated [lindex $group 0]] down]
    }
    set result {}
    foreach flop $sequence {
        lappend result [lindex $flop 0]
    }
    return $result
}

# One chain for each scan_in port, ordered by placed location, and scan_en to
# every SE. SDFH has only QN, so a chain inverts its data at every flop.
# buffer_ports has run by now, so the scan ports that had no load until here
# get their port buffer from new_buffer.
proc scan_stitch::run {} {
    set block [ord::get_db_block]

    # FLOPS
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            foreach pin {SE SI} {
                if {[[$inst findITerm $pin] getNet] ne "NULL"} {
                    utl::error FLW 920 "[$inst getName] is already stitched."
                }
            }
        }
    }

    # PORTS
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend chains $index
        }
    }
    set chains [lsort -integer $chains]
    set count [llength $chains]
    if {$count == 0 || [llength $flops] < $count} {
        utl::error FLW 921 "Nothing to stitch: $count scan inputs, [llength $flops] flops."
    }

    set scan_enable [input_net scan_en]
    foreach flop $flops {
        [[lindex $flop 0] findITerm SE] connect $scan_enable
    }

    # CHAINS
    # Equal shares of the flops sorted west to east, one strip for each chain.
    set by_x [lsort -integer -index 1 $flops]
    set total [llength $by_x]
    set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    foreach chain $chains {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [order [lrange $by_x $first $last]]

        set previous [input_net "scan_in\[$chain\]"]
        set changes 0
        set last_branch ""
        foreach inst $members {
            set this_branch [branch $inst]
            if {$last_branch ne "" && $this_branch ne $last_branch} {
                incr changes
            }
            set last_branch $this_branch
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] [safe_name [$inst getName]]_qn]
        }
        drive_output "scan_out\[$chain\]" $previous

        puts $report [format "chain %d: %d flops, %d changes of clock branch, %s to %s" $chain \
            [llength $members] $changes [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    close $report
    utl::info FLW 922 "Scan stitch: $total flops in $count chains."
}

scan_stitch::run

# The port buffers above, and those of the timing-driven placement, need their supplies.
global_connect
