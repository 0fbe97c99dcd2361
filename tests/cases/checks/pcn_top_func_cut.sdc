# The trace clock is cut from 1000 ps, so the paths inside the tiles must fail.
set pcn_trace_period 700
set pcn_fabric_period 4000
set pcn_fabric_setup_uncertainty 120
set pcn_named_crossings 1

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ../../../constraints/pcn_top_flow.sdc]
