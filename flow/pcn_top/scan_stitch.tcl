# Top chains 0 to 31 run from scan_in[k] through chain c of tile t (k = 4t + c)
# and its clamp, then through a share of the top's trace_clk flops to
# scan_out[k]. Chain 32 holds every fabric_clk flop. SDFH has only QN, so each
# chain inverts its data at every top flop.
set block [ord::get_db_block]
# ORFS sources this inside a procedure, so the procedures below share globals.
set ::pcn_dbu [$block getDbUnitsPerMicron]
set ::pcn_port_buffer_cell BUFx2_ASAP7_75t_L

proc pcn_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc pcn_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pcn_new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A port buffer beside the pin, inside the core.
proc pcn_port_buffer {bterm input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::pcn_port_buffer_cell]
    set name [string map {[ _ ] ""} [$bterm getName]]_port_buffer
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}

# The net behind an input port's buffer, which buffer_ports has placed
# already on every port with a load.
proc pcn_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [pcn_new_net [string map {[ _ ] ""} $port]]
        $bterm connect $net
    }
    set loads [pcn_loads $net]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set buffered [pcn_new_net [string map {[ _ ] ""} $port]_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    pcn_port_buffer $bterm $net $buffered
    return $buffered
}

# The output port's buffer, whose input the chain takes over.
proc pcn_output_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 996 "$port has no net."
    }
    set driver [pcn_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 997 "$port has no port buffer."
    }
    return [[$driver getInst] findITerm A]
}

# CLOCK OF EACH FLOP
# Back from the clock pin through buffers, inverters and clock gates to a port.
proc pcn_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [pcn_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 990 "No clock port found behind [$inst getName]/CLK."
}

set flops {trace_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            utl::error FLW 991 "[$inst getName] is already stitched."
        }
    }
    set clock [pcn_clock_of $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 992 "[$inst getName] is clocked from $clock."
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN ENABLE
# Every SE pin joins the existing loads (clock gates and tile pins) behind
# the port buffer.
set enable_buffered [pcn_input_net scan_en]
foreach clock {trace_clk fabric_clk} {
    foreach flop [dict get $flops $clock] {
        [[lindex $flop 0] findITerm SE] connect $enable_buffered
    }
}

# SCAN ENABLE TREE
# Left to repair, the net became a string of BUFx24 with up to 114 SE pins
# each, within the limit on estimated parasitics but up to 337 ps at the slow
# corner once routed. The loads are split here by halves into clusters of at
# most 24 pins within 20 um, each behind a buffer of its own, and the cluster
# buffers into branches of at most 8. Repair still buffers the long branch
# wires after placement.
proc pcn_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

proc pcn_split {members limit span} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] == 1 || ([llength $members] <= $limit && max($width, $height) <= $span)} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pcn_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [pcn_split [lrange $sorted $half end] $limit $span]]
}

# One buffer for each group, on the standard cell nearest the group's centre,
# which detailed placement then moves to a free site.
proc pcn_enable_level {members limit span cell label} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffers {}
    set index 0
    foreach group [pcn_split $members $limit $span] {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        set site ""
        set best 0
        foreach member $group {
            set inst [[lindex $member 0] getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$site eq "" || $distance < $best} {
                set site [$inst getLocation]
                set best $distance
            }
        }
        if {$site eq ""} {
            set site [list $x $y]
        }
        set name scan_en_${label}_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            set iterm [lindex $member 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        lappend buffers [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $buffers
}

set members [lmap iterm [pcn_loads $enable_buffered] {pcn_pin_location $iterm}]
set members [pcn_enable_level $members 24 [expr {20 * $::pcn_dbu}] BUFx6f_ASAP7_75t_R leaf]
utl::info FLW 989 "scan_en tree: [llength $members] leaf buffers."
set level 0
while {[llength $members] > 8} {
    set members [pcn_enable_level $members 8 [expr {1e9}] BUFx12f_ASAP7_75t_R branch$level]
    incr level
}
foreach member $members {
    [lindex $member 0] connect $enable_buffered
}

# SCAN OUTPUT GATE
# Each scan_out is the AND of its chain and scan_mode, so it reads 0 in
# mission mode whatever state the last flop is in.
set ::pcn_scan_mode [pcn_input_net scan_mode]
set ::pcn_gate_cell AND2x2_ASAP7_75t_R

# CHAIN ORDER
# Serpentine over columns 5.4 um wide, east to west, since every chain ends
# at a port on the west edge.
proc pcn_order {flops} {
    set width [expr {5.4 * $::pcn_dbu}]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $width)}] $flop
    }
    set result {}
    set step 0
    foreach key [lsort -integer -decreasing [dict keys $columns]] {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {$step % 2} {
            set column [lreverse $column]
        }
        foreach flop $column {
            lappend result [lindex $flop 0]
        }
        incr step
    }
    return $result
}

# Connects SI of each flop in turn from source, and the last QN through the
# scan_mode gate to the port buffer.
proc pcn_stitch {members source port report chain} {
    set buffer_input [pcn_output_buffer $port]
    set previous $source
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [pcn_new_net [string map {[ _ ] ""} [$inst getName]]_qn]
            $qn connect $previous
        }
    }
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} $port]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::pcn_gate_cell] ${name}_gate]
    $gate setLocation {*}[[$buffer_input getInst] getLocation]
    $gate setPlacementStatus PLACED
    set gated [pcn_new_net ${name}_gated]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $::pcn_scan_mode
    [$gate findITerm Y] connect $gated
    $buffer_input disconnect
    $buffer_input connect $gated
    puts $report [format "chain %d: %d top flops, %s" $chain [llength $members] \
        [expr {[llength $members] ? "[[lindex $members 0] getName] to [[lindex $members end] getName]" : "none"}]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# TRACE CHAINS
# The trace flops of each half of the spine are split by x into four equal
# shares, one for each tile above or below them, and each share into that
# tile's four chains. The tile's clamped scan output starts the share.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set tiles {north {} south {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcn_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> t]} {
        set box [$inst getBBox]
        set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
        dict lappend tiles $side [list $t [$box xMin]]
    }
}
set halves {north {} south {}}
foreach flop [dict get $flops trace_clk] {
    dict lappend halves [expr {[lindex $flop 2] > $middle ? "north" : "south"}] $flop
}
foreach side {north south} {
    set row [lsort -integer -index 1 [dict get $tiles $side]]
    if {[llength $row] != 4} {
        utl::error FLW 993 "Found [llength $row] tiles in the $side row, not 4."
    }
    set by_x [lsort -integer -index 1 [dict get $halves $side]]
    set total [llength $by_x]
    for {set column 0} {$column < 4} {incr column} {
        set t [lindex $row $column 0]
        set share [pcn_order [lrange $by_x [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]]
        set count [llength $share]
        for {set c 0} {$c < 4} {incr c} {
            set chain [expr {4 * $t + $c}]
            set port "scan_out\[$chain\]"
            set source [[pcn_output_buffer $port] getNet]
            if {$source eq "NULL" || [pcn_driver $source] eq ""} {
                utl::error FLW 994 "$port has no clamp driving it."
            }
            set members [lrange $share [expr {$c * $count / 4}] [expr {($c + 1) * $count / 4 - 1}]]
            pcn_stitch $members $source $port $report $chain
        }
    }
}

# FABRIC CHAIN
# scan_in[32] has no load in the netlist and scan_out[32] only a tie cell,
# which goes once the chain drives the port.
set fabric_source [pcn_input_net {scan_in[32]}]
set out_port [$block findBTerm {scan_out[32]}]
set tie_net [$out_port getNet]
set tie [pcn_driver $tie_net]
if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    set port_net [pcn_new_net scan_out32_port]
    $out_port disconnect
    $out_port connect $port_net
    pcn_port_buffer $out_port $tie_net $port_net
}
pcn_stitch [pcn_order [dict get $flops fabric_clk]] $fabric_source {scan_out[32]} $report 32
if {![llength [pcn_loads $tie_net]] && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
}
close $report

utl::info FLW 995 "Scan stitch: [llength [dict get $flops trace_clk]] trace_clk and\
    [llength [dict get $flops fabric_clk]] fabric_clk flops on 33 chains."

source [file join [file dirname [info script]] connect_supplies.tcl]
