# INPUTS
set run $::env(TILE_RUN)
set out $::env(TILE_PEAK)
set period_ns 1.0

foreach vt {RVT LVT SLVT} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
create_clock -name trace_clk -period $period_ns [get_ports trace_clk]

# WORKLOAD ACTIVITY
# Sourcing the sign-off annotation sets every pin to its average over the whole bench.
namespace eval ::so {}
source $run/activity/activity.tcl

proc total_mw {} {
    set sums {0 0 0}
    foreach inst [sta::network_leaf_instances] {
        set parts [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
        set sums [lmap sum $sums part $parts {expr {$sum + $part}}]
    }
    return [lmap sum $sums {expr {1e3 * $sum}}]
}
set average [total_mw]

# PEAK ACTIVITY
# At peak every probe net toggles once a cycle, and so does every lane. The
# bench toggles them less often, so every data pin is scaled by the ratio for
# the lane ports and capped at one toggle a cycle. Clock pins keep their own
# activity, and so do the gated clocks of the select chain, which stand still
# at peak.
set peak_density [expr {1e9 / $period_ns}]
set densities {}
foreach port [get_ports lane*] {
    lappend densities [lindex $::so::activity([get_full_name $port]) 0]
}
set lane_density [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
set scale [expr {$peak_density / $lane_density}]

# The annotation leaves most probe ports and their input buffers at zero,
# although the registers behind them toggle. Those pins are set to the peak
# outright, from each port up to the D pin of its register.
set probe_pins {}
set front {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match probe* [$port getName]]} {
        lappend front [$port getNet]
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            lappend probe_pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
            if {[[$inst getMaster] isSequential]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend probe_pins [get_pins [$inst getName]/[[$output getMTerm] getName]]
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}

set scaled 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)] || [llength [get_property $pin clocks]]} {
        continue
    }
    lassign $::so::activity($name) density duty
    sta::set_power_pin_activity $pin [expr {min($density * $scale, $peak_density)}] $duty
    incr scaled
}
foreach pin $probe_pins {
    sta::set_power_pin_activity $pin $peak_density 0.5
}
foreach port [get_ports probe*] {
    sta::set_power_input_port_activity $port $peak_density 0.5
}
set peak [total_mw]

# RESULT
set stream [open $out w]
puts $stream "figure\tvalue"
puts $stream [format "lane_density_per_ns\t%.4f" [expr {$lane_density / 1e9}]]
puts $stream [format "probe_path_pins\t%d" [llength $probe_pins]]
puts $stream [format "scale\t%.4f" $scale]
puts $stream [format "scaled_pins\t%d" $scaled]
foreach label {average peak} parts [list $average $peak] {
    lassign $parts internal switching leakage
    puts $stream [format "${label}_internal_mw\t%.4f" $internal]
    puts $stream [format "${label}_switching_mw\t%.4f" $switching]
    puts $stream [format "${label}_leakage_mw\t%.4f" $leakage]
    puts $stream [format "${label}_mw\t%.4f" [expr {$internal + $switching + $leakage}]]
}
close $stream
puts "tile power: [format %.3f [tcl::mathop::+ {*}$average]] mW on the workload, [format %.3f [tcl::mathop::+ {*}$peak] ] mW at peak"
