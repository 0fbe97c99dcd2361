upf_version 2.1

set_design_top pcn_top

# POWER DOMAINS
# The tiles and the probe buffer strips are switched together on VDD_PRB. The
# strip buffers are inserted by the flow, which places them in the PD_PRB
# regions along the north and south die edges.
create_power_domain PD_TOP -include_scope
create_power_domain PD_PRB -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# SUPPLY NETWORK
create_supply_port VDD -direction in
create_supply_port VDD_PRB -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_PRB
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_PRB -ports VDD_PRB
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PRB -function {power VDD_PRB} -function {ground VSS}

associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_PRB -handle PD_PRB.primary

# POWER STATES
# VDD_PRB is switched outside the chip, on prb_pwr_req and prb_pwr_ack. Both
# rails have the same voltage.
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PRB -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PRB -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# ISOLATION
# Every tile output (lane, cfg_out and scan_out) passes the design's own clamp,
# pcn_iso_clamp, made of AND2 cells of the kit in PD_TOP and enabled by the
# isolation flop in pcn_pwr_ctrl. Tools must insert no isolation cells.
set_isolation iso_prb_outputs -domain PD_PRB -applies_to outputs -no_isolation

# LEVEL SHIFTING
# VDD and VDD_PRB have the same voltage, so no level shifters are needed.
set_level_shifter ls_prb -domain PD_PRB -applies_to both -no_shift
