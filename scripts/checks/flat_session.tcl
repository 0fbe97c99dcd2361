suppress_msg 1212

set facts [open $::env(FLAT_FACTS) w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
    error "link_design $::env(FLAT_TOP) failed"
}
fact cells [llength [get_cells -hierarchical *]]

# PARASITICS
# Each block copy gets its own run's SPEF under its instance path.
proc read_parasitics {} {
    foreach {path spef} $::env(FLAT_SPEF) {
        if {$path eq "."} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
}
read_parasitics

# BLOCK COPIES
proc in_block {name} {
    foreach block $::env(FLAT_BLOCKS) {
        if {[string first "$block/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# CONSTRAINTS
# Sign-off reads each tile by its Liberty view, so the SDC's port delays count from
# the mean clock arrival at the top's own registers. The helper that the SDC sources
# takes that mean over sta::all_registers, which here holds every tile register too,
# so while the SDC is read the command leaves out the registers of the block copies.
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
if {[llength $::env(FLAT_BLOCKS)]} {
    rename ::sta::all_registers ::sta::all_registers_unfiltered
    proc ::sta::all_registers {args} {
        set found {}
        foreach object [::sta::all_registers_unfiltered {*}$args] {
            if {![in_block [get_full_name $object]]} {
                lappend found $object
            }
        }
        return $found
    }
}
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        fact arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
}
if {[llength $::env(FLAT_BLOCKS)]} {
    rename ::sta::all_registers ""
    rename ::sta::all_registers_unfiltered ::sta::all_registers
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once the SDC has asked for clock arrivals, the timer keeps each net's reduced model,
# which a load set later would not reach. Reading the SPEF again drops the models.
read_parasitics
