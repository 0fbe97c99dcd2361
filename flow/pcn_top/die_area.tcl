read_db $::env(RESULTS_DIR)/1_synth.odb
source [file join [file dirname [info script]] plan.tcl]

if {$plan::channel_width > 12.0} {
    utl::error FLW 951 "Channel of [format %.3f $plan::channel_width] um, over the 12 um allowed."
}

# The core stops two rows short of the north and south die edges: a rail on
# the die edge loses its vias in pdngen.
set die [format "0 0 %.3f %.3f" $plan::die_width $plan::die_height]
set core [format "0 %.3f %.3f %.3f" $plan::core_inset $plan::die_width [expr {$plan::die_height - $plan::core_inset}]]
set text ""
append text [format "# tiles %.3f x %.3f um, channels %.3f um, spine %.3f um, strips %.3f um\n" \
    $plan::tile_width $plan::tile_height $plan::channel_width $plan::spine_height $plan::strip_height]
append text "export DIE_AREA = $die\n"
append text "export CORE_AREA = $core\n"

set file [open $::env(WORK_HOME)/die_area.mk w]
puts -nonewline $file $text
close $file
puts -nonewline $text
