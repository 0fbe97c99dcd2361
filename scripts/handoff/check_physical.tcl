set facts [open $::env(CHECK_FACTS) w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

# KIT
foreach lef $::env(CHECK_KIT_LEFS) {
    read_lef $lef
}

# ABSTRACTS
# Each handoff LEF must give exactly its block, with its pins and size.
set db [ord::get_db]
foreach lef $::env(CHECK_LEFS) {
    set before [llength [$db getLibs]]
    if {[catch {read_lef $lef} message] || [llength [$db getLibs]] == $before} {
        fact unreadable $lef [string map {\n " "} $message]
        continue
    }
    set library [lindex [$db getLibs] end]
    set dbu [$library getDbUnitsPerMicron]
    foreach master [$library getMasters] {
        set name [$master getName]
        set pins [open $::env(CHECK_WORK)/$name.lef_pins w]
        foreach mterm [$master getMTerms] {
            puts $pins "[$mterm getName] [$mterm getSigType]"
        }
        close $pins
        set layers {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
        fact macro $lef $name [$master getType] [expr {double([$master getWidth]) / $dbu}] \
            [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]] $layers
    }
}

# PHYSICAL LINK
# The top netlist is linked against the kit's and the tile's LEF, so that
# every instance has a master with the pins it connects.
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
fact linked [llength [$block getInsts]] [llength [$block getBTerms]]
foreach master $::env(CHECK_BLOCKS) {
    fact instances $master [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
}
fact done
