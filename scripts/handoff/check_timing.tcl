suppress_msg 1212

set facts [open $::env(CHECK_FACTS) w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

# LIBRARIES AND NETLIST
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}

read_verilog $::env(CHECK_NETLIST)
if {![link_design $::env(CHECK_TOP)]} {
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
fact cells $timed
fact black_boxes [tcl::mathop::+ 0 {*}[dict values $boxes]] {*}[dict keys $boxes]

set ports [open $::env(CHECK_PORTS) w]
foreach port [get_ports *] {
    puts $ports [get_full_name $port]
}
close $ports

if {$::env(CHECK_SDC) eq ""} {
    fact done
    exit
}

# PARASITICS AND CONSTRAINTS
# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model. Reading the SPEF again drops them.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ANNOTATION
# A driver whose net has no load (unused outputs, the tree's dummy loads)
# needs no parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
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
            fact unannotated_net [get_full_name $nets]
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
fact annotation [expr {$loaded - $unannotated}] $loaded

# PATHS
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 1 >> $report
report_checks -path_delay min -format end -group_path_count 1 >> $report
fact setup [worst_slack -max]
fact hold [worst_slack -min]
fact done
