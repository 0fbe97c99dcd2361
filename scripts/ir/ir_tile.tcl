# SETTINGS
set out $::env(IR_OUT)
set load_scale $::env(IR_LOAD_SCALE)
set supply_volts 0.7
set tile_mw [expr {$::env(IR_TILE_MW) * $load_scale}]
set feed [expr {[info exists ::env(IR_TILE_FEED)] ? $::env(IR_TILE_FEED) : "pins"}]
set nets {VDD VSS}

# LIBRARIES AND DATABASE
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_cmd_units -time ns
create_clock -name trace_clk -period 1.0 [get_ports trace_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# RESISTANCE
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    set wires "SPEF [file tail $::env(IR_SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# PEAK ACTIVITY
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports probe*] -density 1.0 -duty 0.5

# INSTANCE POWER
# Each cell takes its power under the workload from the tile's sign-off run
# (power/instances.tsv) times the load scale. IR_POWER=timer spreads the
# sign-off peak over the cells by the timer's power at the assumed activity
# instead, for comparison only. That spread scales the probe capture rows
# down with the rest of the logic, and it understates the drop beside them.
# The solver adds a power set here to the timer's own, so each instance is
# given the difference.
set cell_power [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "workload"}]
set listed {}
if {$cell_power eq "workload"} {
    set power_file [expr {[info exists ::env(IR_TILE_POWER)] ? $::env(IR_TILE_POWER) : ""}]
    if {$power_file eq "" || ![file readable $power_file]} {
        utl::error FLW 986 "No workload power of the tile: '$power_file' cannot be read. Run sign-off first, or set IR_POWER=timer."
    }
    set stream [open $power_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set listed $name $total
    }
    close $stream
} elseif {$cell_power ne "timer"} {
    utl::error FLW 987 "IR_POWER is workload or timer, not $cell_power."
}

set own_watts {}
set timer_total 0.0
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        continue
    }
    set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    dict set own_watts [$inst getName] $power
    set timer_total [expr {$timer_total + $power}]
}
if {$timer_total <= 0.0} {
    utl::error FLW 980 "The timer gives the tile no power."
}

set watts {}
set spread [expr {$tile_mw / 1e3 / $timer_total}]
dict for {name own} $own_watts {
    if {$cell_power eq "timer"} {
        dict set watts $name [expr {$own * $spread}]
        continue
    }
    set listed_name [string map {\\ {}} $name]
    if {![dict exists $listed $listed_name]} {
        utl::error FLW 979 "$listed_name is not listed in $power_file."
    }
    dict set watts $name [expr {[dict get $listed $listed_name] * $load_scale}]
}
set load_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $watts]]}]

# The listed power must add up to the peak that the top takes for each tile.
if {abs($load_mw - $tile_mw) > 0.01 * $tile_mw} {
    utl::error FLW 988 [format "The tile's cells take %.3f mW, against %.3f mW from its sign-off peak." $load_mw $tile_mw]
}
foreach inst [$block getInsts] {
    if {[dict exists $watts [$inst getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] \
            [expr {[dict get $watts [$inst getName]] - [dict get $own_watts [$inst getName]]}]
    }
}

# SOURCES
# The top's M7 straps land on the tile's M6 supply pins, and the top's own run
# covers the grid down to those pins. The pins are therefore ideal here.
# The spoiled run keeps only the pin strap nearest the south edge of each net.
set sources [open $out/sources.tsv w]
puts $sources "net\tlayer\tpins\tx0_um\ty0_um\tx1_um\ty1_um"
foreach name $nets {
    set net [$block findNet $name]
    set boxes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
    }
    if {![llength $boxes]} {
        utl::error FLW 981 "The tile has no pin on $name."
    }
    if {$feed eq "edge"} {
        set lowest [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] 0]
        set kept [list [[$lowest getTechLayer] getName] [$lowest xMin] [$lowest yMin] [$lowest xMax] [$lowest yMax]]
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        set port [lindex [$net getBTerms] 0]
        set pin [odb::dbBPin_create $port]
        lassign $kept layer x0 y0 x1 y1
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        set boxes [$pin getBoxes]
    }
    foreach box $boxes {
        puts $sources [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$box getTechLayer] getName] [llength $boxes] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
}
close $sources

# ANALYSIS
# Each net runs alone, so that one that fails still leaves the other's figure.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set failed {}
foreach name $nets {
    file delete -force $out/$name.voltage.csv $out/$name.em.csv
    if {[catch {analyze_power_grid -net $name -source_type FULL -voltage_file $out/$name.voltage.csv \
            -error_file $out/$name.rpt -enable_em -em_outfile $out/$name.em.csv} message]} {
        utl::warn FLW 982 "$name could not be analysed: $message"
        lappend failed $name
    }
}

set notes [open $out/loads.tsv w]
puts $notes "item\tvalue"
puts $notes "database\t[file tail $::env(IR_DB)]"
puts $notes "load_scale\t$load_scale"
puts $notes [format "peak_mw\t%.3f" $::env(IR_TILE_MW)]
puts $notes [format "load_mw\t%.3f" $load_mw]
puts $notes [format "timer_mw\t%.3f" [expr {1e3 * $timer_total}]]
puts $notes "instances\t[dict size $watts]"
puts $notes "cell_power\t[expr {$cell_power eq "workload" ? "workload $power_file" : "timer"}]"
puts $notes "wires\t$wires"
set die [$block getDieArea]
puts $notes "die_um\t[join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($value) / $units}]}] ,]"
puts $notes "feed\t$feed"
puts $notes "failed\t[expr {[llength $failed] ? [join $failed ,] : "-"}]"
close $notes

if {[llength $failed]} {
    utl::error FLW 983 "The tile's [join $failed { and }] could not be analysed."
}
