# Mission mode runs both clocks at speed.
set pcn_mode func
set pcn_trace_period 1000
set pcn_fabric_period 4000
set pcn_fabric_setup_uncertainty 120
set pcn_named_crossings 1

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_top_flow.sdc]
