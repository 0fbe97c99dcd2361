read_db $::env(HANDOFF_DB)

# PHYSICAL CELLS
# Taps, fill and decap have no signal pin and no timing view. They stay in
# the netlist with supplies, for LVS, and are left out of the other.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}

if {$::env(HANDOFF_SUPPLIES)} {
    write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
} else {
    write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
}
