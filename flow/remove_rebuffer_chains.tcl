# REBUFFER CHAINS
# Setup repair can leave long strings of single-fanout rebuffer cells on a
# side path, each chain then slower than the path it was meant to mend (46 in
# one chain into profile_gen v[10], run 06). Chains of three or more go, and
# the paths are repaired again without new buffers.
set block [ord::get_db_block]

proc rebuffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [lindex [split [[$iterm getInst] getName] /] end]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    set length 1
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set members [list $inst]
    while {$input ne "NULL"} {
        set driver [rebuffer_driver $input]
        if {$driver eq "NULL"} break
        lappend members $driver
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
    }
    if {[llength $members] >= 3} {
        foreach member $members { dict set chained [$member getName] 1 }
    }
}

set names [lmap name [dict keys $chained] {string map {\\ {}} $name}]
utl::info FLW 990 "[llength $names] rebuffer cells in chains of three or more."
if {[llength $names]} {
    # remove_buffers strips every buffer, the clock tree too, when its list
    # matches nothing, so the list is matched first.
    set cells [get_cells -quiet $names]
    if {[llength $cells] != [llength $names]} {
        utl::error FLW 991 "[llength $cells] of [llength $names] rebuffer cells found by name."
    }
    remove_buffers {*}$cells
    estimate_parasitics -placement
    repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -verbose
    detailed_placement
    estimate_parasitics -placement
}
