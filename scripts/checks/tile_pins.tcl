suppress_msg 1212

# DESIGN
foreach library $::env(PINS_LIBS) {
    read_liberty $library
}
read_verilog $::env(PINS_NETLIST)
if {![link_design pcn_top]} {
    error "link_design pcn_top failed"
}
read_spef $::env(PINS_SPEF)

# The flow SDC leaves scan_en and scan_mode free, so every tile pin carries a slew.
set ::clock_tree_built 1
cd $::env(PINS_ROOT)
read_sdc $::env(PINS_SDC)

# TILE PINS
set out [open $::env(PINS_OUT) w]
set tiles [get_cells -filter "ref_name == pcn_tile" *]
if {![llength $tiles]} {
    error "no pcn_tile instance"
}
foreach pin [get_pins -of_objects $tiles] {
    set name [get_full_name $pin]
    set kind [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
        set slew [get_property $pin slew_max]
        puts $out [join [list input $kind $name $slew] \t]
    } elseif {$direction eq "output"} {
        set net [get_nets -of_objects $pin]
        sta::redirect_string_begin
        report_net -digits 3 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([-\d.eE+]+)} $text -> load]} {
            error "report_net gave no total capacitance for $name"
        }
        puts $out [join [list output $kind $name $load] \t]
    }
}
close $out
