suppress_message STA 1212
suppress_message ORD 2056

set facts [open $::env(LEVEL_FACTS) w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

proc microns {value} {
    format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# LIBRARIES AND DATABASE
foreach library $::env(LEVEL_LIBS) {
    read_liberty $library
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# GEOMETRY
if {$::env(LEVEL_PART) eq "geometry"} {
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        fact $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }

    set counts [dict create cells 0 SL 0 L 0 R 0 other 0 taps 0 fill 0 decap 0 blocks 0]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts blocks
            set box [$inst getBBox]
            fact block [$inst getName] $name [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]
            continue
        }
        switch -- [$master getType] {
            CORE_WELLTAP {
                dict incr counts taps
                continue
            }
            CORE_SPACER {
                dict incr counts [expr {[string match DECAP* $name] ? "decap" : "fill"}]
                continue
            }
        }
        dict incr counts cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    fact counts {*}$counts
    fact cell_area [format %.4f [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
    fact done
    close $facts
    exit
}

# PARASITICS AND CONSTRAINTS
if {$::env(LEVEL_SPEF) ne ""} {
    read_spef $::env(LEVEL_SPEF)
}

# Every clock-path slew limit that the SDC sets is kept, to be measured below,
# and so is a limit set on the whole design, which binds clock pins too.
set clock_path_limits {}
set design_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits $args
    } elseif {"-data_path" ni $args} {
        set words [lsearch -all -inline -not -regexp $args {^-[a-z_]+$}]
        lassign $words value objects
        if {$objects eq [current_design]} {
            lappend ::design_limits $value
        }
    }
    real_set_max_transition {*}$args
}

set ::clock_tree_built 1
cd $::env(LEVEL_ROOT)
source $::env(LEVEL_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
if {$::env(LEVEL_SPEF) ne ""} {
    read_spef $::env(LEVEL_SPEF)
}

set limits {}
foreach call $clock_path_limits {
    set words [lsearch -all -inline -not -regexp $call {^-[a-z_]+$}]
    lassign $words value objects
    foreach object $objects {
        if {[string match *_p_Clock $object]} {
            set clock $object
        } else {
            set clock [get_clocks -quiet $object]
        }
        if {![llength $clock]} {
            error "set_max_transition -clock_path names $object, which is no clock"
        }
        set name [get_name $clock]
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
dict for {name value} $limits {
    fact limit $name $value
}
if {[llength $design_limits]} {
    fact design_limit [tcl::mathfunc::min {*}$design_limits]
}

# REGISTER LATENCY
# A register's latency is the mean of the early and late arrival of its active edge.
# Macros and blocks are left out here and listed by their clock pins below.
proc stats {values} {
    set sorted [lsort -real -index 0 $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + [lindex $value 0]}]
    }
    list [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end] [expr {$total / [llength $sorted]}]
}

proc latency {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set values {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                continue
            }
            set value [latency $pin $edge]
            if {$value ne ""} {
                lappend values [list $value [get_full_name $pin]]
            }
        }
    }
    if {[llength $values]} {
        fact latency $name {*}[stats $values]
    } else {
        fact latency $name 0
    }
}

# MACRO CLOCK PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set value [latency $pin rise]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        fact macro_clock [get_full_name $pin] [join $clocks ,] [expr {$value eq "" ? "none" : $value}]
    }
}

# CLOCK-PATH SLEW
# Every pin of the clock network counts: tree buffers, gates, muxes and register clock pins.
set worst {}
set over {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name]} {
            dict set worst $name [list 0 0 ""]
        }
        lassign [dict get $worst $name] count highest where
        incr count
        if {$slew > $highest} {
            set highest $slew
            set where [get_full_name $pin]
        }
        dict set worst $name [list $count $highest $where]
        if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
            dict lappend over $name [list $slew [get_full_name $pin]]
        }
    }
}
dict for {name found} $worst {
    fact slew $name {*}$found
}
dict for {name pins} $over {
    set pins [lsort -real -decreasing -index 0 $pins]
    fact over $name [llength $pins] {*}[join [lrange $pins 0 9]]
}

fact done
close $facts
