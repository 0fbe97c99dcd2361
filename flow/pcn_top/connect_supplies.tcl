source [file join [file dirname [info script]] supplies.tcl]
supplies::connect
supplies::count 1
