read_db $::env(BUFFERS_DB)
set block [ord::get_db_block]

# BUFFER CHAINS
# Each tile input is traced back through buffers to the cell or port that
# drives it. A buffer that serves several tile pins is counted once a kind.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set out [open $::env(BUFFERS_OUT) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcn_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set kind [regsub {\[\d+\]$} $pin ""]
        set chain {}
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                set source [expr {[llength [$net getBTerms]] ? "port" : "none"}]
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} {
                set source $master
                break
            }
            lappend chain [$cell getName]
            set input [$cell findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                set source "open"
                break
            }
            set net [$input getNet]
        }
        puts $out [join [list $kind "[$inst getName]/$pin" $source [llength $chain] [join $chain ,]] \t]
    }
}
close $out
