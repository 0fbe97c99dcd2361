namespace eval views_check {
    variable misses 0
    variable fast_share 0.8       ;# fast over slow, clock-to-output at the lightest load
}

proc views_check::miss {text} {
    variable misses
    incr misses
    puts "MISS: $text"
}

proc views_check::ok {text} {
    puts "ok: $text"
}

proc views_check::read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

if {![info exists ::env(CHECK_DB)]} {
    set ::env(CHECK_DB) $::env(RESULTS_DIR)/6_final.odb
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BANDS
# The tile's M6 blockages across the whole die width, in um.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
if {![llength $bands]} {
    views_check::miss "[file tail $::env(CHECK_DB)] has no M6 bands"
}

# ABSTRACT
# Every shape on M6, pins and obstructions alike, must stay out of the bands.
set size ""
set pins {}
set m6_shapes {}
set section ""
set layer ""
set obstruction_layers {}
foreach line [split [views_check::read_text $::env(CHECK_LEF)] "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> name]} {
        set section pin
        lappend pins $name
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        if {$section eq "obs"} {
            lappend obstruction_layers $layer
        }
    } elseif {$layer eq "M6" && [regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
        lappend m6_shapes [list $section [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } elseif {$layer eq "M6" && [string match POLYGON* $line]} {
        views_check::miss "the LEF has an M6 polygon in its $section section"
    }
}

set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 ||
    abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    views_check::miss "LEF size '$size', die $die_size"
} else {
    views_check::ok "LEF size $size"
}

set missing 0
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $pins [$bterm getName]] < 0} {
        incr missing
        if {$missing <= 5} {
            views_check::miss "port [$bterm getName] has no PIN in the LEF"
        }
    }
}
if {!$missing} {
    views_check::ok "[llength $pins] pins for [llength [$block getBTerms]] ports"
}

set inside 0
foreach shape $m6_shapes {
    lassign $shape section low high
    foreach band $bands {
        lassign $band band_low band_high
        if {$low < $band_high - 0.0005 && $high > $band_low + 0.0005} {
            incr inside
            if {$inside <= 5} {
                views_check::miss [format "an M6 %s shape at y %.3f to %.3f enters the band at %.3f to %.3f" \
                    $section $low $high $band_low $band_high]
            }
        }
    }
}
if {!$inside} {
    views_check::ok "[llength $m6_shapes] M6 shapes, none in the [llength $bands] bands"
}
foreach name {M1 M2 M3 M4 M5} {
    if {[lsearch -exact $obstruction_layers $name] < 0} {
        views_check::miss "the LEF has no obstruction on $name"
    }
}

# TIMING VIEWS
# Both must describe pcn_tile with every port, and the fast view must be the
# faster. A view written with both corners loaded has the slow clock-to-output
# at light loads and only the fast slope, so each table's first value is used.
proc views_check::clock_to_output {text} {
    set slowest 0.0
    foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^;]*)\)} $text] {
        set value [lindex [regexp -all -inline {[-\d.eE+]+} $table] 0]
        if {[string is double -strict $value] && $value > $slowest} {
            set slowest $value
        }
    }
    return $slowest
}

# PIN LIMITS
# Every input states the top of the slews its checks were written for, and
# every output the top of the loads in its tables.
proc views_check::pin_limits {corner text} {
    set axis {}
    if {[regexp {lu_table_template\(pcn_input_slew\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> values]} {
        set axis [regexp -all -inline {[-\d.eE+]+} $values]
    }
    set pins {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            dict set pins $name {direction "" limit "" loads {} slew_checks 0 scalar_checks 0}
        } elseif {$name eq ""} {
            continue
        } elseif {$line eq "    \}"} {
            set name ""
        } elseif {[regexp {direction : (\w+);} $line -> direction]} {
            dict set pins $name direction $direction
        } elseif {[regexp {max_(?:transition|capacitance) : ([-\d.eE+]+);} $line -> limit]} {
            dict set pins $name limit $limit
        } elseif {[regexp {index_1\("([^"]*)"\)} $line -> values]} {
            dict with pins $name {
                lappend loads {*}[regexp -all -inline {[-\d.eE+]+} $values]
            }
        } elseif {[string match "*_constraint(pcn_input_slew)*" $line]} {
            dict with pins $name {incr slew_checks}
        } elseif {[string match "*_constraint(scalar)*" $line]} {
            dict with pins $name {incr scalar_checks}
        }
    }

    set missing 0
    set wrong 0
    dict for {name pin} $pins {
        dict with pin {}
        if {$limit eq ""} {
            incr missing
            if {$missing <= 5} {
                views_check::miss "the $corner view gives $direction $name no limit"
            }
        } elseif {$direction eq "input" && $scalar_checks} {
            incr wrong
            views_check::miss "the $corner view has checks on $name at a single slew"
        } elseif {$direction eq "input" && $slew_checks && abs($limit - [tcl::mathfunc::max {*}$axis]) > 0.001} {
            incr wrong
            views_check::miss "the $corner view limits $name to $limit ps, its checks end at [tcl::mathfunc::max {*}$axis]"
        } elseif {$direction eq "output" && (![llength $loads] || abs($limit - [tcl::mathfunc::max {*}$loads]) > 0.001)} {
            incr wrong
            views_check::miss "the $corner view limits $name to $limit fF, its tables end at [tcl::mathfunc::max 0 {*}$loads]"
        }
    }
    if {![dict size $pins]} {
        views_check::miss "the $corner view has no pins"
    } elseif {!$missing && !$wrong} {
        views_check::ok "[dict size $pins] pins of the $corner view carry limits that match their tables"
    } elseif {$missing > 5} {
        views_check::miss "[expr {$missing - 5}] more pins of the $corner view have no limit"
    }
}

foreach corner {slow fast} {
    set text [views_check::read_text $::env(CHECK_[string toupper $corner]_LIB)]
    if {![regexp {cell\s*\(\s*"?pcn_tile"?\s*\)} $text]} {
        views_check::miss "the $corner view has no cell pcn_tile"
    }
    set declared {}
    foreach {match name} [regexp -all -inline {(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        dict set declared $name 1
    }
    set absent 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bus $name
        regexp {^(\w+)\[\d+\]$} $name -> bus
        if {![dict exists $declared $name] && ![dict exists $declared $bus]} {
            incr absent
            if {$absent <= 5} {
                views_check::miss "the $corner view has no pin $name"
            }
        }
    }
    set delay($corner) [views_check::clock_to_output $text]
    views_check::pin_limits $corner $text
}
if {$delay(slow) <= 0} {
    views_check::miss "the slow view has no delay tables"
} elseif {$delay(fast) >= $views_check::fast_share * $delay(slow)} {
    views_check::miss [format "clock-to-output %.1f ps in the fast view against %.1f in the slow one" \
        $delay(fast) $delay(slow)]
} else {
    views_check::ok [format "clock-to-output %.1f ps in the fast view, %.1f in the slow one" \
        $delay(fast) $delay(slow)]
}

# VERDICT
puts "check_views: $views_check::misses misses"
if {$views_check::misses} {
    exit 1
}
