# MODE
set pcn_mode func

# SCAN CONTROLS
# Mission mode keeps scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Mission mode keeps test mode low.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_tile_flow.sdc]
