namespace eval scan_swap {}

proc scan_swap::twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_${flavour}
    }
    return ""
}

# scan_replace crashes on ASAP7, so each DFFHQNx<n> is replaced by the SDFHx<n>
# of its flavour here, under the same name and on the same nets. SE and SI stay
# open until scan_stitch.tcl.
proc scan_swap::run {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[twin [[$inst getMaster] getName]] ne ""} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [$db findMaster [twin [[$inst getMaster] getName]]]
        if {$master eq "NULL"} {
            utl::error FLW 910 "No scan twin for [[$inst getMaster] getName]."
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
    }

    # Plain flops left over (DFFHQx4, negative edge, set or reset) have no twin.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            utl::error FLW 911 "[$inst getName] ($master) has no scan flop."
        }
    }
    utl::info FLW 912 "Scan swap: [llength $flops] flops."
}

scan_swap::run
