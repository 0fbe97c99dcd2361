# Scan shift runs both clock ports at 100 MHz. The fabric clock keeps the larger
# setup uncertainty that the specification gives it in shift.
set pcn_mode shift
set pcn_trace_period 10000
set pcn_fabric_period 10000
set pcn_fabric_setup_uncertainty 300
set pcn_named_crossings 1

# Shift mode holds the scan enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_top_flow.sdc]
