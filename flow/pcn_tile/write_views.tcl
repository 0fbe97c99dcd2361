set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $views

# ABSTRACT
# Without -bloat_occupied_layers, which would close all of M6. write_abstract_lef
# also turns the tile's own M6 blockages into obstructions, which would close the
# bands, so they are removed in this session first. The database keeps them.
if {$view eq "abstract"} {
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/pcn_tile.lef
    exit
}

# TIMING VIEW
# One corner in the session. With several loaded, the fast view would get the
# slow corner's clock-to-output. The typical view serves the top's typical
# corner (power and clock slew).
set libraries [dict get {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES} $view]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# write_timing_model would count the clock port's driving cell into every arc.
set ::pcn_port_drivers 0
set ::pcn_mode views
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source [file join [file dirname [info script]] .. common timing_view.tcl]
pcn_write_timing_view pcn_tile_$view pcn_tile $views/pcn_tile_$view.lib
