set ::pcn_view_limits [file join [file dirname [info script]] view_limits.py]

# TIMING VIEW
# Input checks are written at each slew of the kit's axis and merged into tables,
# and every input is limited to the top of the axis. The clock port keeps an
# ideal edge. The slew of the top's tree there is judged by the clock checks and
# the difference is seen in flat timing.
proc pcn_write_timing_view {library cell path} {
    set slews {5 10 20 40 80 160 320}
    set data_inputs [all_inputs -no_clocks]
    set models {}
    foreach slew $slews {
        set_input_transition $slew $data_inputs
        set model $path.slew$slew
        write_timing_model -library_name $library -cell_name $cell $model
        lappend models $model
    }
    set_input_transition 0 $data_inputs
    exec python3 $::pcn_view_limits --slews {*}$slews --out $path {*}$models >@ stdout
    file delete {*}$models
}
