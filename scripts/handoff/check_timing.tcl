# Links one netlist and, given an SDC, times it. The session defines no proc
# and sources no file, so that a hand-off SDC is read as plain SDC. It runs in
# sta, or in openroad when CHECK_LEFS names the LEFs, where the helper that the
# mode files of constraints/ source finds the macros by their LEF and leaves
# them out of the mean clock arrival, as in sign-off.
suppress_msg 1212

set facts [open $::env(CHECK_FACTS) w]

# LIBRARIES AND NETLIST
# With CHECK_CORNERS, each corner reads its own libraries (CHECK_LIBS_CORNER).
# The helper takes the register nearest the mean clock arrival at every corner
# loaded, so a mode file gives the reference pins of the hand-off SDC only in
# a session with the same corners as write_sdc.tcl.
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}
if {[info exists ::env(CHECK_CORNERS)]} {
    define_corners {*}$::env(CHECK_CORNERS)
    foreach corner $::env(CHECK_CORNERS) {
        foreach library $::env(CHECK_LIBS_$corner) {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library $::env(CHECK_LIBS) {
        read_liberty $library
    }
}

read_verilog $::env(CHECK_NETLIST)
if {[info exists ::env(CHECK_LEFS)]} {
    link_design $::env(CHECK_TOP)
} elseif {![link_design $::env(CHECK_TOP)]} {
    error "link_design $::env(CHECK_TOP) failed"
}

# A cell without a timing view becomes a black box.
set timed 0
set boxes {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        dict incr boxes [get_property $cell ref_name]
    } else {
        incr timed
    }
}
puts $facts "cells\t$timed"
puts $facts [join [list black_boxes [tcl::mathop::+ 0 {*}[dict values $boxes]] {*}[dict keys $boxes]] \t]

set ports [open $::env(CHECK_PORTS) w]
foreach port [get_ports *] {
    puts $ports [get_full_name $port]
}
close $ports

if {$::env(CHECK_SDC) eq ""} {
    puts $facts done
    close $facts
    exit
}

# PARASITICS AND CONSTRAINTS
# A hand-off SDC is read as it is, and must set its own propagated clocks. The
# mode files of constraints/ are read as sign-off reads them, after the tree.
# Their helper asks for clock arrivals, after which the timer keeps each net's
# reduced model, so the SPEF is read again. Any proc or namespace that the SDC
# leaves behind is named.
set procs_before [lsort [info procs ::*]]
set spaces_before [lsort [namespace children ::]]
read_spef $::env(CHECK_SPEF)
if {$::env(CHECK_SDC_KIND) eq "constraints"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set procs_after [lsort [info procs ::*]]
set spaces_after [lsort [namespace children ::]]
foreach name $procs_after {
    if {$name ni $procs_before} {
        puts $facts "defined\tproc\t$name"
    }
}
foreach name $spaces_after {
    if {$name ni $spaces_before} {
        puts $facts "defined\tnamespace\t$name"
    }
}
foreach clock [all_clocks] {
    puts $facts "clock\t[get_name $clock]\t[expr {[$clock is_propagated] ? "propagated" : "ideal"}]"
}

# ANNOTATION
# A driver whose net has no load (unused outputs, the tree's dummy loads)
# needs no parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match -* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set nets [get_nets -quiet -of_objects $pins]
    } else {
        set nets [get_nets -quiet $name]
    }
    if {![llength $nets] || $nets eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $nets -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} {
        incr unannotated
        if {$unannotated <= 5} {
            puts $facts "unannotated_net\t[get_full_name $nets]"
        }
    }
}

set loaded 0
foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
    }
}
puts $facts "annotation\t[expr {$loaded - $unannotated}]\t$loaded"

# PATHS
# Recovery, removal and clock gating checks count, as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 1 >> $report
report_checks -path_delay min -format end -group_path_count 1 >> $report
foreach corner $::env(CHECK_CORNERS) {
    puts $facts "setup\t$corner\t[worst_slack -max -corner $corner]"
    puts $facts "hold\t$corner\t[worst_slack -min -corner $corner]"
}

# UNCONSTRAINED ENDPOINTS
# check_setup lists each one under a first line that gives their number, and
# returns 1 when it lists none.
set clean [check_setup -verbose -unconstrained_endpoints > $::env(CHECK_UNCONSTRAINED)]
puts $facts "check_setup\t$clean"
puts $facts done
close $facts
