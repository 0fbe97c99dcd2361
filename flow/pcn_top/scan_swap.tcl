# SCAN SWAP
# The shared swap stops on the first flop without a scan twin. The top keeps
# such flops on purpose: the reset synchronizers, the isolation enable and
# prb_pwr_req, each with an asynchronous clear or set (DFFASRHQNx1). The error
# is caught here and the flops left over are held to that list.
if {[catch {source $::env(TOP_SCAN_SWAP)} message]} {
    if {![string match "*FLW-0911*" $message]} {
        error $message
    }
}

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        continue
    }
    if {![string match DFFASRHQN* $master]} {
        utl::error FLW 970 "[$inst getName] ($master) has no scan flop."
    }
    utl::info FLW 971 "Kept off scan: [$inst getName] ($master)."
    incr kept
}
utl::info FLW 972 "$kept flops with asynchronous set or clear kept off scan."
