read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] supplies.tcl]
supplies::count 1
