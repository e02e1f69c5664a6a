set mode $::env(VIREO_MODE)
set netlist $::env(VIEWS_DIR)/vireo.v
set sdc $::env(VIEWS_DIR)/vireo_$mode.sdc

proc fail {message} {
    puts "FAIL sdc: $message"
    exit 1
}

proc quietly {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$what: $line"
        }
    }
    if {$failed} {
        fail "$what: $message"
    }
}

foreach file [list $netlist $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# The abstract's constraints go with the Liberty views, which have no inside,
# so they may name ports and clocks only. That also lets them be read against
# the netlist here.
if {$mode eq "abstract"} {
    set channel [open $sdc]
    set content [read $channel]
    close $channel
    if {[regexp {get_(pins|cells|nets)[^\n]*} $content inner]} {
        fail "vireo_abstract.sdc names objects inside the block: $inner"
    }
}

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
quietly $netlist {read_verilog $netlist}
quietly $netlist {link_design vireo}
quietly $sdc {read_sdc $sdc}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    fail "vireo_$mode.sdc defines no clock"
}
puts "sdc: vireo_$mode.sdc on vireo.v, clocks [join $clocks {, }]"
