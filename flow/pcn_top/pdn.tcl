source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] supplies.tcl]

# GLOBAL CONNECTIONS
# pdngen connects again on its own and warns once for each dont_touch strip
# buffer, which supplies::connect has already connected.
supplies::connect
suppress_message ODB 383

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_PRB_north -region PD_PRB_north -power VDD_PRB -ground VSS
set_voltage_domain -name PD_PRB_south -region PD_PRB_south -power VDD_PRB -ground VSS

# MESH
# M9 straps stand under every bump column (50 um), alternating power and
# ground, and M8 straps cross them in pairs. M7 takes the mesh down to the
# spine's M6 straps and to the tiles' M6 pins.
set bump_offset [expr {fmod($plan::die_width / 2 - $plan::bump_pitch / 2, $plan::bump_pitch)}]
set m9_width 1.6
set m9_offset [expr {$bump_offset - $m9_width / 2}]
set m9_spacing [expr {$plan::bump_pitch - $m9_width}]
set m9_pitch [expr {2 * $plan::bump_pitch}]

# SPINE GRID
define_pdn_grid -name spine -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.3
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid spine -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# PD_PRB GRID
# No M5 or M6 here: those would land in the M6 bands that the tiles leave to
# the top's routing. The strip rails go straight up to M7.
define_pdn_grid -name prb -voltage_domains {PD_PRB_north PD_PRB_south} -pins {M8 M9}
add_pdn_stripe -grid prb -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid prb -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid prb -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid prb -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid prb -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid prb -layers {M1 M2}
add_pdn_connect -grid prb -layers {M2 M7}
add_pdn_connect -grid prb -layers {M7 M8}
add_pdn_connect -grid prb -layers {M8 M9} -cut_pitch 0.114

# TILES
# One macro grid for each row of tiles, in the domain of its region.
set rows {north {} south {}}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pcn_tile"} {
        set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        set die [[ord::get_db_block] getDieArea]
        dict lappend rows [expr {2 * $centre > [$die yMin] + [$die yMax] ? "north" : "south"}] [$inst getName]
    }
}
dict for {side tiles} $rows {
    define_pdn_grid -name tiles_$side -macro -instances $tiles -voltage_domains PD_PRB_$side -halo {0 0 0 0}
    add_pdn_connect -grid tiles_$side -layers {M6 M7} -cut_pitch 0.078
}

# SRAM MACROS
# The spine's M5 straps cross each macro and pick up its M4 supply pins.
define_pdn_grid -name rams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid rams -layers {M4 M5}

# CHECKS
supplies::count
