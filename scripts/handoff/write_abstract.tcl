read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# M6 BANDS
# The tile's M6 blockages across the die are routing bands for the top.
# write_abstract_lef would turn them into obstructions, so they are removed
# in this session and the abstract is written without bloating. The
# database keeps them.
if {$::env(HANDOFF_OPEN_BANDS)} {
    set die [$block getDieArea]
    set opened 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6" &&
            [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            odb::dbObstruction_destroy $obstruction
            incr opened
        }
    }
    if {!$opened} {
        utl::error FLW 1101 "[$block getName] has no M6 bands to open."
    }
    utl::info FLW 1102 "$opened M6 bands left open."
}

write_abstract_lef {*}$::env(HANDOFF_LEF_ARGS) $::env(HANDOFF_OUT)
