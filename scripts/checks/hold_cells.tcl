# Classes every hold delay cell (HB*) of a tile database by the register input
# that it serves, and gives each such input its hold slack at the fast corner
# with and without the delay cells on its worst hold path, and the clock skew
# between its launching and capturing register.
#
# Run through the tile flow's 'run' target (make tile-hold-cells), which sets the
# platform's environment. HOLD_DB and HOLD_SDC name the database, HOLD_SPEF a
# routed extraction (left empty, the placement estimate of the flow is used),
# HOLD_OUT the table written, one line an input served:
#   class  pin  cells  launch  capture  slack  cell_delay  slack_before  skew
# (times in ps; cells names the delay cells that serve the pin)
# Slack before repair is the slack less the delay of the hold cells on the
# path, at their present loads: the cells are not taken out and timed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB) $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) eq ""} {
    # load_design has read the flow's layer parasitics (clock wires on M5).
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
    set parasitics "extraction $::env(HOLD_SPEF)"
}
set corner fast
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# Buffers and inverters: the cells that a hold path passes through on its way
# from a delay cell to a register (a register's D is often its source's QN
# inverted back).
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_delay {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The cell behind an input pin, through buffers and inverters: 'port' where a
# port drives the net, 'open' where nothing does.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return port
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return open
}

# CLOCK BRANCH
# The clock gate whose output reaches a register's clock pin through the tree's
# buffers, or 'tree' for the register tree straight from the clock port.
proc branch_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return "logic:[[$inst getMaster] getName]"
    }
    set cell [source_of $iterm]
    if {$cell eq "port"} {
        return tree
    }
    if {$cell eq "open"} {
        return open
    }
    set master [[$cell getMaster] getName]
    return [expr {[string match ICG* $master] ? [$cell getName] : "other:$master"}]
}

# INPUTS SERVED
# Each delay cell is followed forward, through buffers, inverters and up to
# four levels of other logic, to the inputs of registers, clock gates, SRAMs
# and tiles that it feeds: the endpoints whose hold it serves.
set served [dict create]
set ports_served 0
proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}
proc follow {cell origin {depth 0}} {
    global served ports_served
    foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        incr ports_served [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_endpoint $inst]} {
                dict lappend served "[$inst getName]/[[$iterm getMTerm] getName]" $origin
            } elseif {[is_repeater $inst]} {
                follow $inst $origin $depth
            } elseif {$depth < 4} {
                follow $inst $origin [expr {$depth + 1}]
            }
        }
    }
}
# HOLD_SKIP names delay cells that are placed by design, not by hold repair
# (the top's probe strips): they are counted, and left out of the table.
set delay_count 0
set skipped 0
set skip [expr {[info exists ::env(HOLD_SKIP)] ? $::env(HOLD_SKIP) : ""}]
foreach inst [$block getInsts] {
    if {[is_delay $inst]} {
        if {$skip ne "" && [string match $skip [$inst getName]]} {
            incr skipped
            continue
        }
        incr delay_count
        follow $inst [$inst getName]
    }
}

# CLASS
proc class_of {pin_name} {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    set kind [regsub {\[\d+\]$} $pin ""]
    if {$master eq "pcn_tile"} {
        return [list "tile input $kind" - -]
    }
    if {[string match fake* $master]} {
        return [list "SRAM input $kind" - -]
    }
    if {[string match ICG* $master]} {
        return [list "clock gate enable" - -]
    }
    if {![string match SDFH* $master]} {
        return [list "other register input ($master $pin)" - -]
    }
    set capture [branch_of $inst]
    if {$pin eq "SI"} {
        set source [source_of [$inst findITerm SI]]
        if {$source eq "port"} {
            return [list "scan from the scan_in port" port $capture]
        }
        set launch [branch_of $source]
        if {$launch eq $capture} {
            return [list "scan, same clock branch" $launch $capture]
        }
        return [list "scan, across clock branches" $launch $capture]
    }
    set source [source_of [$inst findITerm $pin]]
    set launch [expr {$source in {port open} ? $source : [branch_of $source]}]
    if {[string match u_probe_reg* $inst_name]} {
        return [list "probe register input" $launch $capture]
    }
    if {[string match u_select_chain* $inst_name]} {
        return [list "configuration chain input" $launch $capture]
    }
    if {$launch eq "port"} {
        return [list "register input from a port" $launch $capture]
    }
    return [list "functional data" $launch $capture]
}

# TIMING
proc clock_arrival {path_end which} {
    set points [get_property $path_end points]
    if {$which eq "launch"} {
        return [get_property [lindex $points 0] arrival]
    }
    return ""
}

set out [open $::env(HOLD_OUT) w]
puts $out "# hold_cells.tcl on $::env(HOLD_DB), $parasitics, corner $corner"
puts $out "# $delay_count delay cells; $ports_served delay-cell outputs reach a port directly"
puts $out "# $skipped delay cells placed by design ($skip) left out"
puts $out [join {class pin cells launch capture slack cell_delay slack_before skew} \t]
# cells: the delay cells that serve the pin, by name, joined with commas.
dict for {pin_name cells} $served {
    lassign [class_of $pin_name] class launch capture
    set pin [get_pins $pin_name]
    set ends [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1]
    if {![llength $ends]} {
        puts $out [join [list $class $pin_name [join $cells ,] $launch $capture unconstrained - - -] \t]
        continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set cell_delay 0.0
    set previous ""
    foreach point $points {
        set p [get_property $point pin]
        set iterm [sta::sta_to_db_pin $p]
        set inst [expr {$iterm eq "NULL" || $iterm eq "" ? "" : [$iterm getInst]}]
        if {$inst ne "" && [lindex $previous 0] eq $inst && [is_delay $inst]} {
            set cell_delay [expr {$cell_delay + [get_property $point arrival] - [lindex $previous 1]}]
        }
        set previous [list $inst [get_property $point arrival]]
    }
    # Skew: the rising clock's arrival at the capturing register's clock pin less
    # that at the launching register's, both early at the fast corner. Only a
    # path that starts at a register clock pin has one.
    # The path's first point is the launching register's output.
    set start_pin [get_property [lindex $points 0] pin]
    set skew -
    regexp {^(.*)/[^/]+$} $pin_name -> capture_inst
    set capture_clk [get_pins -quiet $capture_inst/CLK]
    set start_name [get_full_name $start_pin]
    if {[regexp {^(.*)/[^/]+$} $start_name -> launch_inst]} {
        set launch_clk [get_pins -quiet $launch_inst/CLK]
        if {[llength $launch_clk] && [llength $capture_clk]} {
            set skew [format %.2f [expr {[get_property $capture_clk arrival_min_rise]
                - [get_property $launch_clk arrival_min_rise]}]]
        }
    }
    puts $out [join [list $class $pin_name [join $cells ,] $launch $capture \
        [format %.2f $slack] [format %.2f $cell_delay] [format %.2f [expr {$slack - $cell_delay}]] \
        $skew] \t]
}
close $out
utl::info FLW 960 "hold cells: $delay_count delay cells, [dict size $served] inputs served, table in $::env(HOLD_OUT)"
