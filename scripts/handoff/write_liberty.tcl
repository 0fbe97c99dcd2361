set corner $::env(HANDOFF_CORNER)
set cell $::env(HANDOFF_CELL)

# LIBRARIES
# One corner in the session. With several loaded, the fast view would get
# the slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($kit) $::env(HANDOFF_LIBS)] {
    read_liberty $library
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The flow SDC without driving cells, which write_timing_model would count
# into every arc. The tree is built, so clocks are propagated.
set ::pcn_port_drivers 0
set ::pcn_mode views
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

source [file join [file dirname [info script]] .. .. flow common timing_view.tcl]
pcn_write_timing_view ${cell}_$corner $cell $::env(HANDOFF_OUT)
