set facts [open $::env(CHECK_FACTS) w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

# Each file is read on its own, so that every unreadable one is named. A
# library whose name is taken already counts as unread.
proc library_names {} {
    lmap library [get_libs -quiet *] {get_name $library}
}

foreach path $::env(CHECK_LIBS) {
    set before [library_names]
    if {[catch {read_liberty $path} message]} {
        fact unreadable $path [string map {\n " "} $message]
        continue
    }
    set added [lmap name [library_names] {expr {$name in $before ? [continue] : $name}}]
    if {[llength $added] != 1} {
        fact unreadable $path "no new library"
        continue
    }
    set name [lindex $added 0]
    foreach cell [get_lib_cells -quiet $name/*] {
        set pins [open $::env(CHECK_WORK)/$name.pins w]
        foreach pin [get_lib_pins -quiet $name/[get_name $cell]/*] {
            puts $pins [get_name $pin]
        }
        close $pins
        fact cell $path $name [get_name $cell]
    }
}
fact done
