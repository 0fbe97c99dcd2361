# SRAM CLOCK PINS
# Each SRAM clock pin joins the tree that now hangs from the net it was taken
# from, at the leaf nearest to it. Clock gates are passed over: their own
# clock pin sits on the tree above the gate. A macro clock pin loads 25 fF,
# which took a leaf's slew to about 100 ps, so each pin gets a clock buffer of
# its own beside it, driven from that leaf.
set block [ord::get_db_block]

proc pcn_tree_nets {root} {
    set block [ord::get_db_block]
    set found [dict create $root 1]
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
                dict set found [$output getName] 1
                lappend queue $output
            }
        }
    }
    return $found
}

foreach entry $::pcn_ram_clocks {
    lassign $entry name pin root
    set tree [pcn_tree_nets $root]
    set ram_pin [[[$block findInst $name] findITerm $pin] getBBox]
    set best ""
    set best_distance 0
    foreach net_name [dict keys $tree] {
        foreach iterm [[$block findNet $net_name] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs([$box xMin] - [$ram_pin xMin]) + abs([$box yMin] - [$ram_pin yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$iterm getNet]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 981 "No register on the tree of $root for $name/$pin."
    }
    set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    set buffer [odb::dbInst_create $block $master [string map {. _ "\\" "" [ _ ] ""} $name]_${pin}_buffer]
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    set east_edge [expr {[$ram_pin xMin] > [[[$block findInst $name] getBBox] xMin]}]
    set x [expr {$east_edge ? [$ram_pin xMax] + $gap : [$ram_pin xMin] - $gap - [$master getWidth]}]
    $buffer setLocation $x [$ram_pin yMin]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block [$buffer getName]_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    [[$block findInst $name] findITerm $pin] connect $leaf
}
utl::info FLW 982 "Put [llength $::pcn_ram_clocks] SRAM clock pins back on the register tree."

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the SDC is read again once
# the tree is built, and timing is repaired against it.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD
# The SRAM inputs need about 50 ps of hold at every corner. The platform bars
# the HB delay cells with the other *xp* cells, so they are freed for hold
# repair alone and barred again afterwards.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells

# The estimates here and at global route put long wires into the SRAM inputs
# up to 30 ps slower than the routed extraction at the fast corner, which left
# two address pins 0.8 ps short at sign-off. Their hold is repaired with 20 ps
# more uncertainty than the clock's own 8 ps, which replaces it on these pins,
# and set back afterwards. The inputs keep over 450 ps of setup slack.
set ram_clock_pins [lmap entry $::pcn_ram_clocks { get_pins [lindex $entry 0]/[lindex $entry 1] }]
set_clock_uncertainty -hold 28 $ram_clock_pins
repair_timing_helper -hold
unset_clock_uncertainty -hold $ram_clock_pins
set_dont_use $delay_cells

detailed_placement
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
