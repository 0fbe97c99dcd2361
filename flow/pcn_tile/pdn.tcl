source [file join [file dirname [info script]] m6_bands.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch sets the run of the M2 rails, which carries most of the static
# drop. At 5.4 um the routed tile read 0.59% on VDD against its 0.4% share, worst
# in the rows above the last VDD strap on M6, and at 2.7 um it reads 0.30%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
m6_bands::centre
add_pdn_stripe -grid core -layer M6 -width $m6_bands::strap_width -spacing $m6_bands::strap_spacing \
    -pitch $m6_bands::pitch -offset $m6_bands::strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RESERVED M6 BANDS
m6_bands::reserve
