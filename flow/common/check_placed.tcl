namespace eval check_placed {
    variable faults 0
    variable report_dir $::env(REPORTS_DIR)
}

proc check_placed::fault {text} {
    variable faults
    incr faults
    puts "FAULT: $text"
}

# LIBERTY AND DATABASE
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SDC
# A name that matches nothing is only a warning to OpenSTA, so every warning or
# error printed while the SDC is read counts as a fault here.
utl::teeStringBegin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
    check_placed::fault "reading [file tail $::env(CHECK_SDC)] stopped: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        check_placed::fault "SDC: $line"
    }
}

# CONSTRAINED ENDPOINTS
set setup_file [file join $check_placed::report_dir check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt]
check_setup -verbose > $setup_file
set file [open $setup_file r]
set lines [split [string trim [read $file]] "\n"]
close $file
foreach line $lines {
    if {$line ne ""} {
        check_placed::fault "check_setup: $line"
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        check_placed::fault "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_placed::fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        check_placed::fault "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check_placed::fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLY PINS
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                check_placed::fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 20} {
    check_placed::fault "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}

# VERDICT
puts [format "check_placed: %s with %s, %d macros, %d supply pins (%d open), %d faults" \
    [file tail $::env(CHECK_DB)] [file tail $::env(CHECK_SDC)] [llength $macros] \
    $supply_pins $open_pins $check_placed::faults]
if {$check_placed::faults} {
    exit 1
}
