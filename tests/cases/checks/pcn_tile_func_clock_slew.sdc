source [file join [file dirname [info script]] ../../../constraints/pcn_tile_func.sdc]

# The tile's tree reaches about 60 ps at the slow corner, so this limit must fail there.
set_max_transition -clock_path 40 [get_clocks trace_clk]
