source [file join [file dirname [info script]] set_rc.tcl]

# SRAM CLOCK PINS
# The tree builder puts SRAMs and hardened blocks on one macro tree, which
# clocked a top's SRAM 150 ps before its flops. The SRAM clock pins leave the
# tree here and join the register tree after it (post_cts.tcl).
set ::pcn_ram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend ::pcn_ram_clocks [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 980 "Took [llength $::pcn_ram_clocks] SRAM clock pins off the tree."
