set corner $::env(VIREO_CORNER)
set file $::env(VIEWS_DIR)/vireo_$corner.lib

proc fail {message} {
    puts "FAIL liberty: $message"
    exit 1
}

# READ
# The output is held back and searched, because OpenSTA only warns about
# much that leaves a view unusable.
if {![file exists $file]} {
    fail "$file is missing"
}
sta::redirect_string_begin
set failed [catch {read_liberty $file} message]
set text [sta::redirect_string_end]
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "$file: $line"
    }
}
if {$failed} {
    fail "$file: $message"
}
set cell [get_lib_cells -quiet vireo_$corner/vireo]
if {$cell eq ""} {
    fail "$file has no cell vireo in library vireo_$corner"
}

# OPERATING POINT
# The model takes its nominal voltage and temperature from the first library
# of its session, which must be the kit's cells at the same corner.
proc nominal {path} {
    set channel [open $path]
    set content [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $content -> volts]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $content -> celsius]} {
        fail "$path gives no nominal voltage and temperature"
    }
    list [expr {double($volts)}] [expr {double($celsius)}]
}
set kit [lindex $::env([string toupper $corner]_LIB_FILES) 0]
lassign [nominal $file] volts celsius
if {[list $volts $celsius] ne [nominal $kit]} {
    fail "$file is at $volts V and $celsius C, the kit's cells at [nominal $kit]"
}

# PINS
set inputs 0
set outputs {}
set clocks {}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} continue
    switch [get_property $port direction] {
        input { incr inputs }
        output { lappend outputs [get_name $port] }
        default { fail "pin [get_name $port] is [get_property $port direction]" }
    }
    if {[get_property $port is_clock]} {
        lappend clocks [get_name $port]
    }
}

# ARCS
set roles {}
set timed {}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [string map {"Reg Clk to Q" clock-to-output} [$arc_set role]]
    incr arcs
    if {[$arc_set role] in {"Reg Clk to Q" combinational}} {
        lappend timed [get_name [$arc_set to]]
    }
}
set untimed {}
foreach output $outputs {
    if {$output ni $timed} { lappend untimed $output }
}
if {[llength $untimed]} {
    fail "$file has no arc to the outputs $untimed"
}
set counts {}
dict for {role count} $roles {
    lappend counts "$count $role"
}
puts [format "liberty: vireo_%s.lib, cell vireo at %.2f V and %g C, %d inputs (clocks %s), %d outputs, %d arcs (%s)" \
    $corner $volts $celsius $inputs [join $clocks {, }] [llength $outputs] $arcs [join [lsort -dictionary $counts] {, }]]
