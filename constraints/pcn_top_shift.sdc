# Scan shift runs both clock ports at 100 MHz. The fabric clock keeps the larger
# setup uncertainty that the specification gives it in shift.
set pcn_mode shift
set pcn_trace_period 10000
set pcn_fabric_period 10000
set pcn_fabric_setup_uncertainty 300
set pcn_named_crossings 1

set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set tile_scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pcn_tile && is_hierarchical == 0" u_tile_*] -filter "lib_pin_name == scan_en"]
# Shift mode holds the scan enable at the scan flops and the tile views. The
# case is set on those pins and not on the port, which also drives the SE pin
# of the ICGx1 clock gate in each delay line. With SE held there, OpenSTA drops
# the gate's unconditional CLK to GCLK arc for the conditional one, which has
# only a falling edge, and leaves the registers behind the gate untimed. The
# tile pins are taken only where the tile is its Liberty view, because in flat
# timing a case on the hierarchical pin would reach the tiles' own gates.
set_case_analysis 1 [concat $scan_enables $tile_scan_enables]
# Shift mode holds test mode.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pcn_top_flow.sdc]
