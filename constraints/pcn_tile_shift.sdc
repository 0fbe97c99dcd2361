# MODE
set pcn_mode shift
set pcn_period 10000    ;# scan shift at 100 MHz

# SCAN CONTROLS
# Shift mode keeps scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode keeps test mode high.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_tile_flow.sdc]
