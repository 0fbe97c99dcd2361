# MODE
# The mode files set these before they source this one.
if {![info exists pcn_period]} {
    set pcn_period 1000
}
# Abstract views must be written without set_driving_cell.
if {![info exists pcn_port_drivers]} {
    set pcn_port_drivers 1
}
# The mode files and the view script name their mode. Read alone, this is the flow's SDC.
if {![info exists pcn_mode]} {
    set pcn_mode flow
}

# CLOCK
create_clock -name trace_clk -period $pcn_period [get_ports trace_clk]
set_clock_uncertainty -setup 30 [get_clocks trace_clk]
set_clock_uncertainty -hold 8 [get_clocks trace_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
if {$pcn_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SLEW AND LOAD LIMITS
# The same limits as the top, which drives these ports.
set_max_transition 320 [current_design]
set_max_capacitance 92.16 [all_inputs]

# PORT BUDGETS
# The top gives the probe pins 450 ps, and its buffer strip within 10 um of the
# tile adds up to 100 ps. cfg_*, trace_rst_n and the scan controls leave top
# registers and arrive within 500 ps. Lane and cfg_out feed the clamp and write
# register beside the tile, which need 450 ps. Scan data follows the top's scan
# path, which leaves the tile half the cycle at either end.
set probe_input_max 550
set control_input_max 500
set lane_output_max 450
set scan_budget [expr {$pcn_period / 2}]

# Each probe pin is driven by an HB4xp67_ASAP7_75t_L of the top's strip, which
# the top keeps from resizing. Unloaded at the fast corner and derated, it takes
# about 27 ps. The minimum input delay stays at the 8 ps of a BUFx2, so the
# difference is left as hold margin for what the tile's Liberty view leaves out
# at the top (the derates of the tile's own paths, its clock pin's slew). The
# BUFx2 driving cell above gives slews no sharper than the strip's cell.
set probe_input_min 8

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival trace_clk]

set probe_inputs [get_ports {probe[*]}]
set control_inputs [get_ports {trace_rst_n cfg_shift cfg_in cfg_update scan_mode}]
set lane_outputs [get_ports {lane[*] cfg_out}]
set scan_inputs [get_ports {scan_in[*]}]

# Shift mode holds scan_en at the scan flops but leaves the port free, so that
# the clock gates pass the clock in OpenSTA. The port then takes the scan budget.
if {$pcn_mode eq "shift"} {
    set scan_inputs [get_ports {scan_in[*] scan_en}]
} else {
    set control_inputs [get_ports {trace_rst_n cfg_shift cfg_in cfg_update scan_en scan_mode}]
}
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max $probe_input_max $probe_inputs
set_input_delay {*}$outside -min $probe_input_min $probe_inputs
set_input_delay {*}$outside -max $control_input_max $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set_output_delay {*}$outside -max $lane_output_max $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# SCAN ENABLE IN THE FLOW
# scan_en is static in each mode (interface specification, Ports of pcn_top),
# and the flow leaves it free only so that shift paths get hold repair. Its
# setup is held to the shift period of ten cycles, so that repair does not
# build its tree for 1 GHz.
if {$pcn_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
