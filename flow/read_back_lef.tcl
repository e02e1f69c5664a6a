set views $::env(VIEWS_DIR)
set corners {slow typ fast}

proc fail {message} {
    puts "FAIL lef: $message"
    exit 1
}

# Reads a view with the tool's messages held back, and fails on any warning
# or error in them, since OpenROAD only warns about an unknown layer.
proc read_view {command file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    utl::redirectStringBegin
    set failed [catch {$command $file} message]
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
            fail "$file: $line"
        }
    }
    if {$failed} {
        fail "$file: $message"
    }
}

# MACRO
read_lef $::env(TECH_LEF)
read_view read_lef $views/vireo.lef
set master [[ord::get_db] findMaster vireo]
if {$master eq "NULL"} {
    fail "$views/vireo.lef has no macro vireo"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend signals [$mterm getName]
    }
}
if {![llength $signals]} {
    fail "macro vireo has no signal pins"
}
puts [format "lef: vireo.lef, macro vireo, class %s, %.3f x %.3f um, %d pins (%d signal, %d supply)" \
    [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength [$master getMTerms]] [llength $signals] [llength $supplies]]

# PINS AGAINST THE TIMING VIEWS
# A placer reads the abstract with the Liberty views, so each must name the
# same signal pins.
foreach corner $corners {
    read_view read_liberty $views/vireo_$corner.lib
    set cell [get_lib_cells -quiet vireo_$corner/vireo]
    if {$cell eq ""} {
        fail "vireo_$corner.lib has no cell vireo"
    }
    set timed {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {![$port is_bus] && ![$port is_pwr_gnd] && [get_name $port] ni $supplies} {
            lappend timed [get_name $port]
        }
    }
    set missing {}
    foreach name $signals {
        if {$name ni $timed} { lappend missing $name }
    }
    set extra {}
    foreach name $timed {
        if {$name ni $signals} { lappend extra $name }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "vireo.lef and vireo_$corner.lib disagree on the pins [join [concat $missing $extra] {, }]"
    }
}
puts "lef: the signal pins of vireo.lef and of the [join $corners {, }] Liberty views agree"
