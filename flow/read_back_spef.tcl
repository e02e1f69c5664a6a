set corner $::env(VIREO_CORNER)
set netlist $::env(VIEWS_DIR)/vireo.v
set spef $::env(VIEWS_DIR)/vireo_$corner.spef

proc fail {message} {
    puts "FAIL spef: $message"
    exit 1
}

# Runs a command with OpenSTA's output held back, and fails on any warning
# or error in it.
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
    return $text
}

# READ
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
quietly $netlist {read_verilog $netlist}
quietly $netlist {link_design vireo}
quietly $spef {read_spef $spef}

# ANNOTATION
# Every driver that reaches a load must have parasitics. The tree's dummy
# loads have outputs on no net, which OpenSTA lists as unannotated drivers.
set report [quietly $spef {report_parasitic_annotation -report_unannotated}]
set section ""
set dangling 0
set missing {}
foreach line [split $report \n] {
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set found $section $count
        continue
    }
    if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
        fail "unexpected line in the annotation report: $line"
    }
    if {[string length $indent] > 1} continue
    if {$section eq "partially unannotated"} {
        lappend missing "$name (in part)"
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "the annotation report names $name, which the netlist does not hold"
    }
    set connected 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        $pins next
        incr connected
    }
    $pins finish
    if {$connected < 2} {
        incr dangling
    } else {
        lappend missing $name
    }
}
if {![info exists found] || [dict size $found] != 2} {
    fail "the annotation report has no driver counts"
}
if {[llength $missing]} {
    fail "vireo_$corner.spef has no parasitics for [llength $missing] drivers of loaded nets, among them [lrange $missing 0 9]"
}
puts [format "spef: vireo_%s.spef on vireo.v, %d nets, every loaded net annotated; %d outputs on no net" \
    $corner [llength [get_nets *]] $dangling]
