source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
# The routed top reads its extracted parasitics when SCAN_ENABLE_SPEF names
# them. Every other database estimates them from placement.
read_db $::env(SCAN_ENABLE_DB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
    read_spef $::env(SCAN_ENABLE_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# LOADS OF THE TREE
# Every input pin reached from the scan_en port through buffers, with the
# buffer inputs themselves.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 956 "scan_en has no net."
}
set loads {}
set queue [list [$port getNet]]
set nets 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    incr nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
}
set enable_pins [lsearch -all -inline -regexp $loads {/SE$}]
if {[llength $enable_pins] < 2000} {
    utl::error FLW 957 "Found [llength $enable_pins] SE pins behind scan_en, fewer than a stitched top has."
}

# WORST SLEW AT EACH CORNER
# The bound keeps 40 ps below the Liberty limit of 320 ps. Only the routed
# top's extraction settles it: a tree of 114-pin nets read 241 ps on placement
# estimates and 337 ps extracted.
set limit 320.0
set bound 280.0

proc pcn_max_slew {pin_name corner} {
    array set keys [list -corner $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [[get_pins $pin_name] vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {![string is double -strict $slew]} {
                utl::error FLW 958 "No slew for $pin_name at $corner ($slew)."
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

puts "scan_en tree: $nets nets, [llength $loads] loads, [llength $enable_pins] SE pins, $parasitics"
puts [format "%-6s %8s %8s %6s %6s  %s" corner "load ps" "SE ps" over over_320 "worst load / worst SE pin"]
set failed 0
foreach corner $::env(CORNERS) {
    set worst {0.0 "" 0.0 ""}
    set over 0
    set over_limit 0
    foreach pin_name $loads {
        set slew [pcn_max_slew $pin_name $corner]
        if {$slew > $bound} {
            incr over
        }
        if {$slew > $limit} {
            incr over_limit
        }
        if {$slew > [lindex $worst 0]} {
            lset worst 0 $slew
            lset worst 1 $pin_name
        }
        if {[string match */SE $pin_name] && $slew > [lindex $worst 2]} {
            lset worst 2 $slew
            lset worst 3 $pin_name
        }
    }
    lassign $worst load_slew load_pin enable_slew enable_pin
    puts [format "%-6s %8.1f %8.1f %6d %6d  %s / %s" $corner $load_slew $enable_slew $over $over_limit $load_pin $enable_pin]
    if {$over} {
        incr failed
    }
}

if {$failed} {
    puts "FAIL scan_en slew: loads over $bound ps at $failed corners"
    exit 1
}
puts "PASS scan_en slew: every load of the tree at $bound ps or less at every corner"
