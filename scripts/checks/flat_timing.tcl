source [file join [file dirname [info script]] flat_session.tcl]

if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        fact reference $clock $pin [in_block $pin]
    }
}

# ANNOTATION
# A driver whose net has no load (unused inputs, the tree's dummy loads) needs no parasitics.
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

# WORST SLACK
fact slack setup [worst_slack -max] [total_negative_slack -max]
fact slack hold [worst_slack -min] [total_negative_slack -min]

set paths $::env(FLAT_PATHS)
sta::redirect_file_begin $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count $paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# BOUNDARY PATHS
# A path enters a block copy through a load inside it of an input pin's net, and leaves
# it through a load outside of an output pin's net. These loads have no other driver,
# so their own slack is that of the worst crossing path. Alone, the block's boundary is
# its ports.
proc loads {net {ports 0}} {
    set found {}
    if {$net in {"" NULL}} {
        return $found
    }
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_hierarchical] || [sta::is_clock $pin]} {
            continue
        }
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port] ? ($ports && $direction eq "output") : $direction eq "input"} {
            lappend found $pin
        }
    }
    return $found
}

set blocks $::env(FLAT_BLOCKS)
set crossings {}
foreach block $blocks {
    foreach pin [get_pins $block/*] {
        if {[get_property $pin direction] eq "input"} {
            dict lappend crossings "$block into" {*}[loads [[$pin term] net]]
        } else {
            dict lappend crossings "$block out" {*}[loads [$pin net] 1]
        }
    }
}

# Inside a block copy: its register data pins that no input pin's net loads,
# whose paths start and end in the copy.
set data_pins [all_registers -data_pins]
foreach block $blocks {
    set skip [dict create]
    if {[dict exists $crossings "$block into"]} {
        foreach pin [dict get $crossings "$block into"] {
            dict set skip [get_full_name $pin] 1
        }
    }
    dict set crossings "$block inside" {}
    foreach pin $data_pins {
        set name [get_full_name $pin]
        if {[string match "$block/*" $name] && ![dict exists $skip $name]} {
            dict lappend crossings "$block inside" $pin
        }
    }
}

# The level's own ports form the last group, at the top too.
lappend blocks ports
foreach port [all_inputs -no_clocks] {
    dict lappend crossings "ports into" {*}[loads [[[sta::get_port_pin $port] term] net]]
}
foreach port [all_outputs] {
    dict lappend crossings "ports out" [sta::get_port_pin $port]
}

set worst {}
foreach block $blocks {
    foreach direction [expr {$block eq "ports" ? {into out} : {into out inside}}] {
        set pins [expr {[dict exists $crossings "$block $direction"] ? [dict get $crossings "$block $direction"] : {}}]
        foreach {check delay} {setup max hold min} {
            set lowest ""
            foreach pin $pins {
                set slack [get_property $pin slack_$delay]
                if {[string is double -strict $slack] && abs($slack) < 1e6 && ($lowest eq "" || $slack < [lindex $lowest 0])} {
                    set lowest [list $slack $pin]
                }
            }
            if {$lowest eq ""} {
                fact boundary $block $direction $check none [llength $pins]
                continue
            }
            lassign $lowest slack pin
            fact boundary $block $direction $check $slack [get_full_name $pin] [llength $pins]
            if {![dict exists $worst $direction $check] || $slack < [lindex [dict get $worst $direction $check] 0]} {
                dict set worst $direction $check $lowest
            }
        }
    }
}

sta::redirect_file_append_begin $::env(FLAT_REPORT)
dict for {direction checks} $worst {
    dict for {check found} $checks {
        puts "Worst $check path $direction [dict get {into "a block" out "of a block" inside "a block"} $direction]"
        report_checks -through [lindex $found 1] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}
sta::redirect_file_end

fact done
close $facts
