# MODE
# A mode file may set pcn_trace_period, pcn_fabric_period (ps), the fabric setup
# uncertainty, pcn_named_crossings and scan case analysis before sourcing this
# one. Read alone, it is the flow's SDC, with both clocks at speed and scan_en
# and scan_mode left free.
if {![info exists pcn_trace_period]} {
    set pcn_trace_period 1000
}
if {![info exists pcn_fabric_period]} {
    set pcn_fabric_period 4000
}
if {![info exists pcn_fabric_setup_uncertainty]} {
    set pcn_fabric_setup_uncertainty 120
}
if {![info exists pcn_port_drivers]} {
    set pcn_port_drivers 1
}
if {![info exists pcn_named_crossings]} {
    set pcn_named_crossings 0
}
if {![info exists pcn_mode]} {
    set pcn_mode flow
}

# TRACE CLOCK
create_clock -name trace_clk -period $pcn_trace_period [get_ports trace_clk]
set_clock_uncertainty -setup 30 [get_clocks trace_clk]
set_clock_uncertainty -hold 8 [get_clocks trace_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period $pcn_fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $pcn_fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CROSSING ENDPOINTS
# Every register path between the clocks ends at the first stage of a pcn_sync
# or pcn_reset_sync, or at a register that samples a held word (configuration
# word, arm holding registers, isolation enable, BIST result). The mode files
# name them from the timing graph, so each exception covers real paths, and do
# so before the port delays, which slow the search thirtyfold. In the flow the
# scan swap replaces those registers and OpenSTA keeps each exception without
# its endpoints, so the flow's SDC bounds the whole clock pair instead, which
# covers the same paths.
proc pcn_crossing_endpoints {launch capture} {
    set endpoints {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [get_property $path_end endpoint]
    }
    if {![llength $endpoints]} {
        error "no path from $launch to $capture"
    }
    return $endpoints
}

if {$pcn_named_crossings} {
    set into_trace [pcn_crossing_endpoints fabric_clk trace_clk]
    set into_fabric [pcn_crossing_endpoints trace_clk fabric_clk]
} else {
    set into_trace [get_clocks trace_clk]
    set into_fabric [get_clocks fabric_clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICALS
if {$pcn_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SLEW AND LOAD LIMITS
# The kit's slew limits sit on its own pins, so a long net that ends at a tile
# pin was judged by nothing. The design takes the kit's 320 ps, the top of every
# slew axis in the kit and in the tile views. Input ports take the load limit of
# their BUFx2 driving cell.
set_max_transition 320 [current_design]
set_max_capacitance 92.16 [all_inputs]

source /opt/signoff/sdc.tcl

# TRACE PORTS
# The tiles were closed with 550 ps on their probe pins, the 450 ps given here
# plus 100 ps for the buffer strip. Their lane pins leave 450 ps to the clamp
# and write register, and their cfg and reset pins take 500 ps, which the
# tile's Liberty carries as setup and clock-to-output arcs.
set probe_input_max 450
set lane_output_max 400

# Scan ports reach the tiles' own chains, which take half the cycle at their
# end, so the top keeps 30% of it and leaves the rest to the clamps and wiring.
set scan_budget [expr {0.3 * $pcn_trace_period}]

set trace_outside [at_mean_arrival trace_clk]
set lane_ports [get_ports {trace_lane[*] trace_valid}]

set_input_delay {*}$trace_outside -max $probe_input_max [get_ports {probe[*]}]
set_input_delay {*}$trace_outside -min 0 [get_ports {probe[*]}]
set_output_delay {*}$trace_outside -max $lane_output_max $lane_ports
set_output_delay {*}$trace_outside -min 0 $lane_ports

# Chains 0 to 31 run on trace_clk. Chain 32 takes its ports under FABRIC PORTS.
set trace_scan_in {}
set trace_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend trace_scan_in "scan_in\[$chain\]"
    lappend trace_scan_out "scan_out\[$chain\]"
}
set trace_scan_in [get_ports $trace_scan_in]
set trace_scan_out [get_ports $trace_scan_out]

set_input_delay {*}$trace_outside -max $scan_budget $trace_scan_in
set_input_delay {*}$trace_outside -min 0 $trace_scan_in
set_input_delay {*}$trace_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$trace_outside -min 0 [get_ports scan_en]
set_output_delay {*}$trace_outside -max $scan_budget $trace_scan_out
set_output_delay {*}$trace_outside -min 0 $trace_scan_out

# scan_en is static in each mode (interface specification, Test mode), and the
# flow leaves it free only so that shift paths get hold repair. Its setup is
# held to the shift period of ten cycles, so that repair does not build its
# tree for 1 GHz.
if {$pcn_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# trace_rst_n is asynchronous. It is placed on trace_clk here only so that the
# bounds below have a start, and it carries no budget of its own.
set_input_delay {*}$trace_outside 0 [get_ports trace_rst_n]

# FABRIC PORTS
# fabric_rst_n is the AHB HRESETn and is sampled like the other AHB inputs.
set ahb_budget 2000

set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp prb_pwr_req stat_*}]

set_input_delay {*}$fabric_outside -max $ahb_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Chain 32 holds the fabric_clk flops, so its ports are timed on fabric_clk,
# with the scan budget of the other chains.
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[32]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[32]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[32]}]

# prb_pwr_ack is asynchronous and is placed on fabric_clk for the same reason.
set_input_delay {*}$fabric_outside 0 [get_ports prb_pwr_ack]

# CLOCK CROSSINGS
# Fabric to trace: each word is held for at least two trace cycles before it is
# sampled, so one trace period bounds the skew across its bits.
set_max_delay $pcn_trace_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $into_trace
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to $into_trace

# Trace to fabric: toggles pass three flops and results stay static until they
# are read, so one fabric period bounds them.
set_max_delay $pcn_fabric_period -ignore_clock_latency -from [get_clocks trace_clk] -to $into_fabric
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks trace_clk] -to $into_fabric

# The clamps on the tile scan outputs take the isolation enable, a fabric
# register. It changes while the tiles are held in reset, and also while they
# run: on an ack error, on the same fabric edge as the tile reset, and at
# fabric_rst_n, without a clock edge. Only the flow has this path: the sign-off modes hold scan_mode, whose gate in front of each
# scan_out blocks it in func, and shift takes the enable from prb_pwr_ack.
if {$pcn_mode eq "flow"} {
    set_max_delay $pcn_trace_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $trace_scan_out
    # The clocks are asynchronous, so a hold check across them means nothing.
    set_false_path -hold -from [get_clocks fabric_clk] -to $trace_scan_out
}

# fabric_rst_n also clears the trace-side copy of the fabric reset, whose
# release is synchronized again, so it gets its AHB budget plus one trace period.
set_max_delay [expr {$ahb_budget + $pcn_trace_period}] -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks trace_clk]
# The copy is asserted asynchronously, so it has no hold relation to trace_clk.
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_clocks trace_clk]

# ASYNCHRONOUS INPUTS
# In mission mode trace_rst_n reaches only the reset synchronizers of both
# clocks and prb_pwr_ack only its own synchronizer. In test mode both also pass
# the bypass muxes. Each is bounded by the period of the clock that samples it.
foreach {port clock period} [list \
        trace_rst_n trace_clk $pcn_trace_period \
        trace_rst_n fabric_clk $pcn_fabric_period \
        prb_pwr_ack fabric_clk $pcn_fabric_period \
        prb_pwr_ack trace_clk $pcn_trace_period] {
    # An asynchronous input is held in range by its bound, not by a clock edge.
    set_max_delay $period -ignore_clock_latency -from [get_ports $port] -to [get_clocks $clock]
    # An asynchronous input has no hold relation to the clock that samples it.
    set_false_path -hold -from [get_ports $port] -to [get_clocks $clock]
}

# TEST BYPASS
# The flow leaves scan_mode free, so the reset ports and prb_pwr_ack also reach
# the registers behind the bypass muxes, paths that only shift mode has. They
# get the shift mode's bound, and the synchronizers' reset pins, which mission
# mode times, keep the bound above.
if {$pcn_mode eq "flow"} {
    set shift_period 10000
    foreach {port clock period shift_bound} [list \
            trace_rst_n trace_clk $pcn_trace_period $shift_period \
            trace_rst_n fabric_clk $pcn_fabric_period $shift_period \
            fabric_rst_n trace_clk [expr {$ahb_budget + $pcn_trace_period}] [expr {$ahb_budget + $shift_period}]] {
        # Paths through the test bypass exist in shift mode alone, at 100 MHz.
        set_max_delay $shift_bound -ignore_clock_latency -from [get_ports $port] -to [get_clocks $clock]
        # Mission mode reaches only the asynchronous pins of the reset synchronizers.
        set_max_delay $period -ignore_clock_latency -from [get_ports $port] \
            -to [all_registers -clock $clock -async_pins]
    }
    # In mission mode prb_pwr_ack reaches no trace_clk register.
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports prb_pwr_ack] -to [get_clocks trace_clk]
}
