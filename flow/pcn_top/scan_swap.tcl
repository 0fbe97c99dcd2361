# ASYNCHRONOUS FLOPS
# No scan flop has an asynchronous set or clear, so these stay plain flops. The
# names are registers, without the cell suffix that synthesis appends
# ($_DFF_PN0_), and the netlist must hold exactly these.
set asynchronous_flops {
    u_fabric_rst_sync.sync_q[0]
    u_fabric_rst_sync.sync_q[1]
    u_fabric_rst_trace_sync.sync_q[0]
    u_fabric_rst_trace_sync.sync_q[1]
    u_pwr_ctrl.iso_q
    u_pwr_ctrl.req_q
    u_trace_flag_sync.sync_q[0]
    u_trace_flag_sync.sync_q[1]
    u_trace_rst_sync.sync_q[0]
    u_trace_rst_sync.sync_q[1]
}

proc pcn_register_name {inst} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" name
    return $name
}

set found {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[regexp {^(SET|RESET)N?$} [$mterm getName]]} {
            lappend found [pcn_register_name $inst]
            break
        }
    }
}
set found [lsort $found]
set expected [lsort $asynchronous_flops]
if {$found ne $expected} {
    set extra {}
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    set missing {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    utl::error FLW 978 "The flops with an asynchronous set or clear are not the ones listed.\
        Not listed: [expr {[llength $extra] ? [join $extra ", "] : "none"}].\
        Listed but not found: [expr {[llength $missing] ? [join $missing ", "] : "none"}]."
}

# The first stage of every pcn_sync stays a plain flop, so that no chain can
# end on it. Synthesis names all stages of one synchronizer sync_q[0][i], so a
# first stage is told apart by its D input, which no flop of the same
# synchronizer drives, directly or through an inverter or buffer.
proc pcn_first_stage {inst} {
    if {![regexp {^(.*)\.sync_q\\\[0\\\]\\\[} [$inst getName] -> prefix]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {[string match "${prefix}.sync_q*" [$driver getName]]} {
            return 0
        }
        if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# SWAP
# scan_replace crashes on ASAP7. Each DFFHQNx<n> is rebuilt as the SDFHx<n> of
# its flavour under the same name and on the same nets, with SE and SI left
# for the stitch after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {[pcn_register_name $inst] in $asynchronous_flops || [pcn_first_stage $inst]} {
        utl::info FLW 971 "Kept off scan: $name ($master_name)."
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        utl::error FLW 970 "$name ($master_name) has no scan flop."
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
utl::info FLW 972 "Scan swap: $swapped flops swapped, $kept kept off scan."
if {$kept != 22} {
    utl::error FLW 973 "Expected 22 flops off scan (10 with asynchronous set or clear, 12 synchronizer first stages), found $kept."
}
