namespace eval floorplan_check {
    variable misses 0

    # TARGETS
    variable utilization 52.0         ;# percent at the start of placement, cells and taps
    variable utilization_tolerance 1.0
    variable aspect [expr {100.0 / 85.0}]
    variable aspect_tolerance 0.03
    variable top_layer M6
    variable band_share [expr {1.0 / 3.0}]
    variable band_tolerance 0.02
    variable chains 4
    variable clock_offset 1.5         ;# um from the middle of the south edge
}

proc floorplan_check::miss {text} {
    variable misses
    incr misses
    puts "MISS: $text"
}

proc floorplan_check::ok {text} {
    puts "ok: $text"
}

proc floorplan_check::um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc floorplan_check::layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# STARTING UTILIZATION
# Cells and taps over the core in 2_floorplan.odb beside CHECK_DB, scan flops in.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file join [file dirname $::env(CHECK_DB)] 2_floorplan.odb]
set start_block [[$start_db getChip] getBlock]
set cell_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $cell_area / ([$start_core dx] * double([$start_core dy]))}]
if {abs($start_utilization - $floorplan_check::utilization) > $floorplan_check::utilization_tolerance} {
    floorplan_check::miss [format "starting utilization %.1f%%, target %.0f%%" \
        $start_utilization $floorplan_check::utilization]
} else {
    floorplan_check::ok [format "starting utilization %.1f%%" $start_utilization]
}

# DIE AND CORE
# The database must hold the flow's DIE_AREA and CORE_AREA.
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set actual [list [floorplan_check::um [$box xMin]] [floorplan_check::um [$box yMin]] \
        [floorplan_check::um [$box xMax]] [floorplan_check::um [$box yMax]]]
    set wanted $::env($name)
    set same [expr {[llength $wanted] == 4}]
    foreach a $actual w $wanted {
        if {$w eq "" || abs($a - $w) > 0.001} {
            set same 0
        }
    }
    if {$same} {
        floorplan_check::ok "$name $wanted"
    } else {
        floorplan_check::miss "$name is $actual in the database, $wanted in the flow"
    }
}
set die_width [floorplan_check::um [$die dx]]
set die_height [floorplan_check::um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect / $floorplan_check::aspect - 1.0) > $floorplan_check::aspect_tolerance} {
    floorplan_check::miss [format "die %.2f x %.2f um, height over width %.3f, target %.3f" \
        $die_width $die_height $aspect $floorplan_check::aspect]
} else {
    floorplan_check::ok [format "die %.2f x %.2f um" $die_width $die_height]
}

# PINS
set probes {}
set lane_pins {}
set clock_x ""
set top_level [floorplan_check::layer_number $floorplan_check::top_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        floorplan_check::miss "$name has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    foreach shape [[lindex $bpins 0] getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            floorplan_check::miss "$name has a pin on [$layer getName]"
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^probe\[(\d+)\]$} $name -> bit]} {
        if {[$box yMax] != [$die yMax]} {
            floorplan_check::miss "$name is not on the north edge"
        }
        lappend probes [list $bit [$box xMin]]
    } else {
        if {[$box yMin] != [$die yMin]} {
            floorplan_check::miss "$name is not on the south edge"
        }
        if {$name eq "trace_clk"} {
            set clock_x [floorplan_check::um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        if {[regexp {^lane\[(\d+)\]$} $name -> bit]} {
            lappend lane_pins [list $bit [$box xMin]]
        }
    }
}
foreach {label pins} [list probe $probes lane $lane_pins] {
    set sorted [lsort -integer -index 0 $pins]
    set in_order 1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        if {[lindex $sorted $i 1] <= [lindex $sorted [expr {$i - 1}] 1]} {
            set in_order 0
            floorplan_check::miss "$label\[[lindex $sorted $i 0]\] is not east of the bit before it"
            break
        }
    }
    if {$in_order} {
        floorplan_check::ok "[llength $sorted] $label pins in index order from west to east"
    }
}
if {$clock_x eq ""} {
    floorplan_check::miss "trace_clk has no pin"
} elseif {abs($clock_x - $die_width / 2) > $floorplan_check::clock_offset} {
    floorplan_check::miss [format "trace_clk at x = %.2f um, the middle is %.2f" $clock_x [expr {$die_width / 2}]]
} else {
    floorplan_check::ok [format "trace_clk at x = %.2f um" $clock_x]
}

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne $floorplan_check::top_layer} {
    floorplan_check::miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
} else {
    floorplan_check::ok "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        floorplan_check::miss "a blockage on [$layer getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                floorplan_check::miss "[$net getName] has a shape on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# M6 BANDS
# Blockages across the whole die width on M6, clear of the supply straps.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set covered 0
set reach [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} {
        incr covered [expr {$high - $low}]
        set reach $high
    }
}
set share [expr {double($covered) / [$die dy]}]
if {abs($share - $floorplan_check::band_share) > $floorplan_check::band_tolerance} {
    floorplan_check::miss [format "M6 bands cover %.3f of the height in %d bands, target %.3f" \
        $share [llength $bands] $floorplan_check::band_share]
} else {
    floorplan_check::ok [format "M6 bands cover %.3f of the height in %d bands" $share [llength $bands]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
                continue
            }
            foreach band $bands {
                lassign $band low high
                if {[$shape yMin] < $high && [$shape yMax] > $low} {
                    floorplan_check::miss "a [$net getName] strap on M6 lies in the band at [floorplan_check::um $low] um"
                }
            }
        }
    }
}

# SCAN CHAINS
# Each chain is traced from scan_in[c] through buffers and inverters to the SI
# pins, and must end on scan_out[c]. Every scan flop lies on exactly one chain.
proc floorplan_check::is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# SI pins and scan outputs reached from a net through repeaters.
proc floorplan_check::reached {net} {
    set found_pins {}
    set found_ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found_ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found_pins $iterm
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return [list $found_pins $found_ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set on_chain {}
set lengths {}
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chain_ports $index
    }
}
foreach index [lsort -integer $chain_ports] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
        lassign [floorplan_check::reached $net] pins ports
        if {[llength $ports] + [llength $pins] != 1} {
            floorplan_check::miss "chain $index forks or breaks after $length flops"
            break
        }
        if {[llength $ports]} {
            set ended [lindex $ports 0]
            break
        }
        set flop [[lindex $pins 0] getInst]
        if {[dict exists $on_chain [$flop getName]]} {
            floorplan_check::miss "chain $index loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $index
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
        floorplan_check::miss "chain $index ends on $ended"
    }
    if {$ended ne ""} {
        lappend lengths $length
    }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {[llength $lengths] != $floorplan_check::chains} {
    floorplan_check::miss "[llength $lengths] complete scan chains, target $floorplan_check::chains"
} elseif {[dict size $on_chain] != $scan_flops} {
    floorplan_check::miss "[dict size $on_chain] of $scan_flops scan flops are on a chain"
} elseif {$longest - $shortest > 1} {
    floorplan_check::miss "chain lengths $lengths are not balanced"
} else {
    floorplan_check::ok "[llength $lengths] scan chains of $lengths flops"
}

set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
set queue [list $enable_net]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
        continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr enabled
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}
if {$enabled != $scan_flops} {
    floorplan_check::miss "scan_en reaches $enabled of $scan_flops SE pins"
} else {
    floorplan_check::ok "scan_en reaches all $enabled SE pins"
}

# VERDICT
puts "check_floorplan: [file tail $::env(CHECK_DB)], $floorplan_check::misses misses"
if {$floorplan_check::misses} {
    exit 1
}
