# MODE
set pcn_mode shift
set pcn_period 10000    ;# scan shift at 100 MHz

# SCAN CONTROLS
# Shift mode keeps scan enable high at the scan flops. The case is set on their
# SE pins and not on the port, which also drives the SE pin of every ICGx1 clock
# gate. With SE held there, OpenSTA drops the gate's unconditional CLK to GCLK
# arc for the conditional one, which has only a falling edge, and leaves every
# register behind the gate untimed. The gates pass the clock in shift as well.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
# Shift mode keeps test mode high.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_tile_flow.sdc]
