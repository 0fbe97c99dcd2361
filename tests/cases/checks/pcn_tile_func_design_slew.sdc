source [file join [file dirname [info script]] ../../../constraints/pcn_tile_func.sdc]

# No clock-path limit: the design-wide limit binds the clock pins. The tile's tree
# reaches about 60 ps at the slow corner, so this limit must fail there.
set_max_transition 40 [current_design]
