# MODE
set pcn_mode func
set pcn_period 700    ;# cut from 1000 ps, so the tile's setup must fail

# SCAN CONTROLS
# Mission mode keeps scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Mission mode keeps test mode low.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ../../../constraints/pcn_tile_flow.sdc]
