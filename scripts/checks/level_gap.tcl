source [file join [file dirname [info script]] flat_session.tcl]

# ANNOTATION
# A driver whose net has no load needs no parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set missing {}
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
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend missing $name
    }
}
fact unannotated [llength $missing] {*}[lrange $missing 0 9]

# PATH FACTS
proc path_facts {key path_end} {
    fact path $key [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        fact point $key [get_full_name $pin] [get_property $point arrival] [get_property $pin slew_max]
    }
}

# Names are looked up exactly, since bus and escaped names hold brackets.
proc find_object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
        return $pin
    }
    set port [sta::find_port [sta::top_instance_cell] $name]
    if {$port ne "NULL" && $port ne ""} {
        return [sta::get_port_pin $port]
    }
    error "no pin or port $name"
}

# FLAT WORST PATHS
if {$::env(GAP_LEVEL) eq "flat"} {
    fact slack setup [worst_slack -max]

    # The inside net of every tile pin, where a path enters or leaves the copy
    set boundary {}
    foreach block $::env(FLAT_BLOCKS) {
        foreach pin [get_pins $block/*] {
            set net [[$pin term] net]
            if {$net ni {"" NULL}} {
                dict lappend boundary [get_full_name $net] [get_full_name $pin]
            }
        }
    }

    set count $::env(GAP_PATHS)
    # GAP_FROM and GAP_TO, when set, hold the worst paths to those that start
    # or end at the named pins, so that a chosen kind of path can be traced.
    set limits {}
    foreach {option variable} {-from GAP_FROM -to GAP_TO} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend limits $option [lmap name $::env($variable) {find_object $name}]
        }
    }
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack {*}$limits]
    set rank 0
    foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
        incr rank
        path_facts $rank $path_end

        # A crossing is a net with its driver on one side of a tile boundary and its load on the other.
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {$previous ne ""} {
                set from_name [get_full_name $previous]
                set to_name [get_full_name $pin]
                set from [in_block $from_name]
                set to [in_block $to_name]
                set from_block [lindex [split $from_name /] 0]
                set to_block [lindex [split $to_name /] 0]
                if {$from && (!$to || $from_block ne $to_block)} {
                    set net [get_full_name [$previous net]]
                    set ports [expr {[dict exists $boundary $net] ? [dict get $boundary $net] : {}}]
                    fact crossing $rank out [join $ports ,] $from_name $to_name
                }
                if {$to && (!$from || $from_block ne $to_block)} {
                    set net [get_full_name [$pin net]]
                    set ports [expr {[dict exists $boundary $net] ? [dict get $boundary $net] : {}}]
                    fact crossing $rank into [join $ports ,] $from_name $to_name
                }
            }
            set previous $pin
        }
    }
    sta::redirect_file_begin $::env(GAP_REPORT)
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint {*}$limits \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}

# LEVEL ALONE
# Each query names -from, -through and -to, where an empty field is left out.
if {$::env(GAP_LEVEL) ne "flat"} {
    close [open $::env(GAP_REPORT) w]
    set queries [open $::env(GAP_QUERIES)]
    foreach line [split [read $queries] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] key from through to
        set options {}
        set words {}
        foreach {option name} [list -from $from -through $through -to $to] {
            if {$name ne ""} {
                lappend options $option [find_object $name]
                lappend words $option $name
            }
        }
        set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options]
        if {![llength $ends]} {
            fact none $key
            continue
        }
        path_facts $key [lindex $ends 0]
        sta::redirect_file_append_begin $::env(GAP_REPORT)
        puts "Query $key: $words"
        report_checks -path_delay max {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1
        sta::redirect_file_end
    }
    close $queries
}

fact done
close $facts
