# SETTINGS
set out $::env(IR_OUT)
set load_scale $::env(IR_LOAD_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set supply_volts 0.7
set tile_mw [expr {$::env(IR_TILE_MW) * $load_scale}]
set ram_mw [expr {$::env(IR_RAM_MW) * $load_scale}]
set tile_master pcn_tile
set ram_master fakeregfile_64x64
set nets {VDD VDD_PRB VSS}

# LIBRARIES AND DATABASE
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $::env(IR_TILE_LIB)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/${ram_master}.lib
read_db $::env(IR_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The kit's RC figures are in the libraries' fF and kOhm, so only the time unit changes.
set_cmd_units -time ns
create_clock -name trace_clk -period 1.0 [get_ports trace_clk]
create_clock -name fabric_clk -period 4.0 [get_ports fabric_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# RESISTANCE
# M1 to M7 and the vias come from the kit. The kit gives M8 and M9 none.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(IR_M8_RES)
set_layer_rc -layer M9 -resistance $::env(IR_M9_RES)

# PARASITICS
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    set wires "SPEF [file tail $::env(IR_SPEF)]"
} elseif {$unplaced == 0} {
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "pin loads only"
}

# PEAK ACTIVITY
# Every probe net toggles once a cycle, and with all lanes selected so does
# every lane. The tiles' and macros' outputs are clocked arcs, through which
# the timer carries no activity, so they are set here.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports probe*] -density 1.0 -duty 0.5
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        set_power_activity -pins [get_pins [$inst getName]/lane*] -density 1.0 -duty 0.5
    } elseif {$master eq $ram_master} {
        set_power_activity -pins [get_pins [$inst getName]/rdata_out*] -density 1.0 -duty 0.5
    }
}

# INSTANCE POWER
# Standard cells take their power under the workload from a sign-off run's
# power/instances.tsv, the tiles their own run's peak and the macros the
# specification's figure, each times the load scale. IR_POWER=timer takes the
# timer's power at the assumed peak activity instead, which is only for
# comparison. Unplaced cells carry no current, so they are counted apart.
set cell_power [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "workload"}]
set listed {}
if {$cell_power eq "workload"} {
    set power_file [expr {[info exists ::env(IR_INST_POWER)] ? $::env(IR_INST_POWER) : ""}]
    if {$power_file eq "" || ![file readable $power_file]} {
        utl::error FLW 984 "No workload power: '$power_file' cannot be read. Run sign-off first, or set IR_POWER=timer."
    }
    set stream [open $power_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set listed $name $total
    }
    close $stream
    if {![dict size $listed]} {
        utl::error FLW 979 "$power_file lists no instance."
    }
} elseif {$cell_power ne "timer"} {
    utl::error FLW 985 "IR_POWER is workload or timer, not $cell_power."
}

set watts {}
set own_watts {}
set left_out 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance [$inst getName]]
    set own 0.0
    if {$sta_inst ne "NULL" && [$sta_inst liberty_cell] ne "NULL"} {
        set own [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    }
    if {$master eq $tile_master} {
        set power [expr {$tile_mw / 1e3}]
    } elseif {$master eq $ram_master} {
        set power [expr {$ram_mw / 1e3}]
    } elseif {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        continue
    } elseif {$cell_power eq "workload"} {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $listed $name]} {
            utl::error FLW 979 "$name is not listed in $power_file."
        }
        set power [expr {[dict get $listed $name] * $load_scale}]
    } else {
        set power [expr {$own * $load_scale}]
    }
    if {![$inst isPlaced]} {
        set left_out [expr {$left_out + $power}]
        continue
    }
    dict set watts [$inst getName] $power
    dict set own_watts [$inst getName] $own
}

# The solver adds a power set here to the timer's own power of the instance
# instead of replacing it, so each instance is given the difference. The bump
# currents check the sum against the load. The solver's "Total power" line
# shows only the differences.
foreach inst [$block getInsts] {
    if {[dict exists $watts [$inst getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] \
            [expr {[dict get $watts [$inst getName]] - [dict get $own_watts [$inst getName]]}]
    } elseif {![$inst isPlaced]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
    }
}

# ISLANDS
# A grid that keeps each band's straps of a net to that band, joined only
# through the bumps, gives the solver a net in several pieces. Each band's
# shapes and cells then move to a net of their own, which is fed by the bumps
# over that band. A net with a shape across a band edge is solved whole, and
# the solver reports any part of it that is cut off from the bumps.
proc band_of {y edges} {
    set index 0
    foreach edge $edges {
        if {$y < $edge} {
            return $index
        }
        incr index
    }
    return $index
}

# Moves shapes and supply pins to a new net of the same kind, which the
# solver then sees afresh.
proc move_to {net name boxes iterms} {
    set target [odb::dbNet_create [ord::get_db_block] $name]
    $target setSpecial
    $target setSigType [$net getSigType]
    set wire [odb::dbSWire_create $target ROUTED]
    foreach box $boxes {
        if {[$box isVia]} {
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            odb::dbSBox_create $wire $via {*}[$box getViaXY] [$box getWireShapeType]
        } else {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$box getWireShapeType]
        }
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $target
        $inst setDoNotTouch $held
    }
    return $target
}

proc split_net {name edges band_names} {
    set block [ord::get_db_block]
    set net [$block findNet $name]

    # The grid's own pins become plain wires, so the bumps are the only sources.
    set pin_wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
        odb::dbBTerm_destroy $port
    }

    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[band_of [expr {[$box yMin] + 1}] $edges] != [band_of [expr {[$box yMax] - 1}] $edges]} {
                return [list $name]
            }
            dict lappend shapes [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $edges] $box
        }
    }
    if {[dict size $shapes] < 2} {
        return [list $name]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        dict lappend loads [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $edges] $iterm
    }

    set islands {}
    foreach band [lsort -integer [dict keys $shapes]] {
        set iterms [expr {[dict exists $loads $band] ? [dict get $loads $band] : {}}]
        set island [move_to $net ${name}_[lindex $band_names $band] [dict get $shapes $band] $iterms]
        lappend islands [$island getName]
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    return $islands
}

set edges {}
foreach {region side} {PD_PRB_south yMax PD_PRB_north yMin} {
    set found [$block findRegion $region]
    if {$found eq "NULL"} {
        utl::error FLW 976 "The database has no region $region."
    }
    lappend edges [[lindex [$found getBoundaries] 0] $side]
}
set band_names {south spine north}
set islands {}
foreach name $nets {
    dict set islands $name [split_net $name $edges $band_names]
}

# BUMP SOURCES
# Each feed point becomes a square of its strap's width, which the solver
# takes as a pin of the net.
set points {}
set stream [open $::env(IR_POINTS)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] net layer x y
    set target $net
    if {[llength [dict get $islands $net]] > 1} {
        set target ${net}_[lindex $band_names [band_of [expr {round($y * $units)}] $edges]]
    }
    dict lappend points $target [list $layer $x $y]
}
close $stream

proc feed_box {net layer x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set side [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            set left [expr {min(max($x - $side / 2, [$box xMin]), [$box xMax] - $side)}]
            set low [expr {min(max($y - $side / 2, [$box yMin]), [$box yMax] - $side)}]
            return [list $left $low [expr {$left + $side}] [expr {$low + $side}]]
        }
    }
    utl::error FLW 970 "The feed point ($x, $y) on $layer lies on no strap of [$net getName]."
}

proc make_sources {net feeds table island} {
    set tech [ord::get_db_tech]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set port [odb::dbBTerm_create $net bump_[$net getName]]
    set pin [odb::dbBPin_create $port]
    foreach feed $feeds {
        lassign $feed layer x y
        set box [feed_box $net $layer $x $y]
        odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
        puts $table [join [list $island $layer $x $y {*}[lmap value $box {format %.4f [expr {double($value) / $units}]}]] \t]
    }
    $pin setPlacementStatus FIRM
}

# ANALYSIS
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER {
            set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
        }
        GROUND {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }
}

proc island_load {net watts} {
    set load 0.0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $watts $name]} {
            set load [expr {$load + [dict get $watts $name]}]
        }
    }
    return $load
}

# Moves what the solver did not find cut off from an island's bumps to a new
# net, since the solver keeps the network of a net once it has read it.
# Returns the new net and the count of shapes and instances left behind.
proc cut_off {net name report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set cut {}
    set pattern {Unconnected shape\s+srcs: \S+\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {all x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        dict set cut [join [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]] ,] 1
    }
    set boxes {}
    set shapes 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set key [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
                if {[dict exists $cut $key]} {
                    incr shapes
                    continue
                }
            }
            lappend boxes $box
        }
    }

    # The report names a pin as its instance, an underscore and the pin's index.
    set dropped {}
    foreach name_in_report [lsort -unique [regexp -all -inline {inst:\S+} $text]] {
        set reported [string range $name_in_report 5 end]
        foreach candidate [list $reported [string map {\\ {}} $reported]] {
            foreach inst_name [list $candidate [regsub {_\d+$} $candidate {}]] {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} {
                    dict set dropped [$inst getName] 1
                    break
                }
            }
            if {$inst ne "NULL"} {
                break
            }
        }
    }
    set iterms {}
    foreach iterm [$net getITerms] {
        if {![dict exists $dropped [[$iterm getInst] getName]]} {
            lappend iterms $iterm
        }
    }
    set target [move_to $net $name $boxes $iterms]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    return [list $target $shapes [dict size $dropped] [dict keys $dropped]]
}

# Worst drop at an instance's supply pin, where the top's share ends: drop, instance, x, y.
proc worst_drop {file nominal} {
    set worst {-1.0 {} {} {}}
    set stream [open $file]
    set header [lmap field [split [gets $stream] ,] {string trim $field}]
    set columns [lmap column {Instance Voltage {X location} {Y location}} {lsearch -exact $header $column}]
    lassign $columns at_inst at_volts at_x at_y
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set inst [string map {\\ {}} [string trim [lindex $fields $at_inst]]]
        if {$inst eq ""} {
            continue
        }
        set drop [expr {abs([lindex $fields $at_volts] - $nominal)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $inst [string trim [lindex $fields $at_x]] [string trim [lindex $fields $at_y]]]
        }
    }
    close $stream
    return $worst
}

file mkdir $out
set feed_table [open $out/feeds.tsv w]
puts $feed_table "island\tlayer\tx_um\ty_um\tx0_um\ty0_um\tx1_um\ty1_um"
set summary [open $out/summary.tsv w]
puts $summary "net\tisland\tfeed_points\tload_mw\tworst_mv\tworst_pct\tlimit_pct\tverdict\tinstance\tx_um\ty_um\tcut_shapes\tcut_instances"
set failed 0
foreach name $nets {
    foreach island [dict get $islands $name] {
        set net [$block findNet $island]
        set nominal [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
        set load [island_load $net $watts]
        set feeds [expr {[dict exists $points $island] ? [dict get $points $island] : {}}]
        set row [list $name $island [llength $feeds] [format %.2f [expr {1e3 * $load}]]]
        if {![llength $feeds]} {
            utl::warn FLW 971 "$island has no bump over it."
            lappend row - - $limit_pct FAIL "no bump" - - 0 0
        } else {
            make_sources $net $feeds $feed_table $island
            set verdict PASS
            set cut_shapes 0
            set cut_instances {}
            set solved $net
            for {set round 1} {$round <= 3} {incr round} {
                set_pdnsim_net_voltage -net [$solved getName] -voltage $nominal
                if {![catch {analyze_power_grid -net [$solved getName] -voltage_file $out/$island.voltage.csv \
                        -error_file $out/$island.rpt -enable_em -em_outfile $out/$island.em.csv} message]} {
                    break
                }
                # An open grid fails whatever its drop. What is cut off is
                # left out, so that the rest still gets a figure.
                set verdict OPEN
                file rename -force $out/$island.rpt $out/$island.open$round.rpt
                lassign [cut_off $solved ${island}_$round $out/$island.open$round.rpt] solved shapes count names
                incr cut_shapes $shapes
                lappend cut_instances {*}$names
                make_sources $solved $feeds $feed_table $island
            }
            if {$round > 3} {
                utl::warn FLW 972 "$island could not be analysed: $message"
                lappend row - - $limit_pct FAIL "open grid, see $island.open*.rpt" - -
            } else {
                lassign [worst_drop $out/$island.voltage.csv $nominal] worst inst x y
                set share [expr {100.0 * $worst / $supply_volts}]
                if {$verdict eq "PASS" && $share > $limit_pct} {
                    set verdict FAIL
                }
                lappend row [format %.2f [expr {1e3 * $worst}]] [format %.3f $share] $limit_pct $verdict $inst $x $y
            }
            set cut_instances [lsort -unique $cut_instances]
            if {$cut_shapes || [llength $cut_instances]} {
                set power 0.0
                foreach cut_name $cut_instances {
                    if {[dict exists $watts $cut_name]} {
                        set power [expr {$power + [dict get $watts $cut_name]}]
                    }
                }
                utl::warn FLW 977 [format "%s: %d shapes and %d instances (%.2f mW) are cut off from the bumps." \
                    $island $cut_shapes [llength $cut_instances] [expr {1e3 * $power}]]
                set stream [open $out/$island.cut.txt w]
                puts $stream [join $cut_instances \n]
                close $stream
            }
            lappend row $cut_shapes [llength $cut_instances]
        }
        if {[lindex $row 7] ne "PASS"} {
            incr failed
        }
        puts $summary [join $row \t]
        utl::info FLW 973 [join $row " "]
    }
}
close $summary
close $feed_table

set notes [open $out/loads.tsv w]
puts $notes "item\tvalue"
puts $notes "database\t[file tail $::env(IR_DB)]"
puts $notes "load_scale\t$load_scale"
puts $notes [format "tile_mw\t%.3f" $tile_mw]
puts $notes [format "ram_mw\t%.3f" $ram_mw]
puts $notes "wires\t$wires"
puts $notes "cell_power\t[expr {$cell_power eq "workload" ? "workload $power_file" : "timer"}]"
set die [$block getDieArea]
puts $notes "die_um\t[join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($value) / $units}]}] ,]"
puts $notes "unplaced_instances\t$unplaced"
puts $notes [format "unplaced_mw\t%.3f" [expr {1e3 * $left_out}]]
puts $notes [format "placed_mw\t%.3f" [expr {1e3 * [tcl::mathop::+ {*}[dict values $watts]]}]]
close $notes

if {$failed} {
    utl::error FLW 974 "$failed supply islands over the drop limit of $limit_pct% or not analysed."
}
