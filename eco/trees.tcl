# BALANCED FANOUT TREES
# Procedures of eco/place.tcl and eco/drivers.tcl.
# The electrical repair meets the kit's fanout limit of 8 by splitting a
# net's loads in halves, and its trees come out as strings: on run 22's
# routed edit, with the drivers buffered (run 23, trial 38), the worst path
# to rise_k[19] passed four buffers of one tree in a row (0.83 ns).
# repair_design -buffer_gain, the repair's own
# tree builder, is deprecated in this version and stopped the session in
# the timer (run 23, trial 35). Here a tree of the repair's fanout buffers
# (named fanout<n>) with more levels than its leaves need is taken out and
# built again: the leaves are split by place, along the wider side, into
# groups of at most 8, each group driven by a buffer_8 at its centre, and
# the buffers again, until at most 8 are left, which a buffer_8 beside the
# driver drives. The repair's repeaters of long wires stay.

proc eco11_is_tree_buffer {inst exclude} {
    if {[dict exists $exclude [$inst getName]]} { return 0 }
    set name [lindex [split [$inst getName] /] end]
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {^(fanout[0-9]+|eco11_tree[0-9]+_[0-9]+)$} $name]}
}

# The timer's net and pin of a database net and iterm, by name: brackets in
# bus names are escaped, as the timer's patterns read them.
proc eco11_escape {name} {
    string map {[ \\[ ] \\]} $name
}
# A name that the database already holds escaped is tried as it is.
proc eco11_sta_net {net} {
    foreach name [list [eco11_escape [$net getName]] [$net getName]] {
        set found [get_nets -quiet $name]
        if {[llength $found] == 1} { return $found }
    }
    utl::error FLW 1026 "The timer finds no net [$net getName]."
}
proc eco11_sta_pin {iterm} {
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    foreach name [list [eco11_escape $inst/$pin] $inst/$pin] {
        set found [get_pins -quiet $name]
        if {[llength $found] == 1} { return $found }
    }
    utl::error FLW 1027 "The timer finds no pin $inst/$pin."
}

proc eco11_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Splits a list of {iterm x y} into groups of at most $size by place.
proc eco11_split {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    # Halves that are whole groups where possible, so that no group is left
    # small.
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
    if {$half >= [llength $items]} { set half [expr {[llength $items] / 2}] }
    concat [eco11_split [lrange $sorted 0 [expr {$half - 1}]] $size] [eco11_split [lrange $sorted $half end] $size]
}

# The tree on the net that output iterm $out drives: {buffers leaves depth
# nets ports}, nets being every net of the tree.
proc eco11_tree {out exclude} {
    set buffers {}
    set leaves {}
    set nets {}
    set depth 0
    set ports 0
    set level [list [$out getNet]]
    while {[llength $level]} {
        set next {}
        foreach n $level {
            lappend nets $n
            if {[llength [$n getBTerms]]} { set ports 1 }
            foreach iterm [$n getITerms] {
                if {$iterm eq $out || [$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[eco11_is_tree_buffer $load $exclude]} {
                    lappend buffers [$load getName]
                    set o [eco11_output $load]
                    if {$o ne "NULL" && [$o getNet] ne "NULL"} { lappend next [$o getNet] }
                } else {
                    lappend leaves $iterm
                }
            }
        }
        if {[llength $next]} { incr depth }
        set level $next
    }
    list $buffers $leaves $depth $nets $ports
}

# Rebuilds the trees deeper than their leaves need. $exclude holds names of
# buffers that are not to be taken out; $roots, if not empty, the output
# iterms whose trees alone are looked at. The names of the nets of each
# tree before and of the nets made go to ::eco_split and ::eco_new_nets
# when those exist. Returns {trees removed added}.
proc eco11_balanced_trees {exclude roots} {
    set block [ord::get_db_block]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set max_fanout 8
    if {![llength $roots]} {
        foreach inst [$block getInsts] {
            if {[eco11_is_tree_buffer $inst $exclude]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend roots $out }
            }
        }
    }
    set trees {}
    foreach out $roots {
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
        lassign [eco11_tree $out $exclude] buffers leaves depth nets ports
        if {$ports || ![llength $buffers]} continue
        # Levels that the leaves need: 8 per buffer, 8 buffers per level.
        set need 0
        set count [llength $leaves]
        while {$count > $max_fanout} {
            set count [expr {($count + $max_fanout - 1) / $max_fanout}]
            incr need
        }
        if {$depth <= $need} continue
        lappend trees [list $out [$net getName] $buffers $nets]
    }
    set rebuilt 0
    set removed 0
    set added 0
    foreach tree $trees {
        lassign $tree out name buffers nets
        if {[info exists ::eco_split]} {
            foreach n $nets { lappend ::eco_split [get_full_name [eco11_sta_net $n]] }
        }
        set count [llength [$block getInsts]]
        remove_buffers {*}$buffers
        # Given names it cannot find, remove_buffers removes every buffer of
        # the design. It may also keep some that it was given; those stay
        # in the tree as loads.
        set taken [expr {$count - [llength [$block getInsts]]}]
        if {$taken > [llength $buffers]} {
            utl::error FLW 1023 "remove_buffers took $taken cells for the [llength $buffers] buffers of the tree on $name."
        }
        incr removed $taken
        set net [$out getNet]
        set items {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} continue
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm $x $y]
        }
        set level 0
        while {[llength $items] > $max_fanout} {
            set next {}
            foreach group [eco11_split $items $max_fanout] {
                set sx 0.0
                set sy 0.0
                set pins {}
                foreach item $group {
                    lassign $item iterm x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    lappend pins [eco11_sta_pin $iterm]
                }
                set x [expr {$sx / [llength $group]}]
                set y [expr {$sy / [llength $group]}]
                set buffer "eco11_tree${level}_$added"
                set inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [eco11_sta_net $net] -load_pins $pins \
                    -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name $buffer -net_name ${buffer}_net]
                set db_inst [sta::sta_to_db_inst $inst]
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend next [list $iterm $x $y] }
                    if {[$iterm isOutputSignal] && [info exists ::eco_new_nets]} {
                        lappend ::eco_new_nets [get_full_name [eco11_sta_net [$iterm getNet]]]
                    }
                }
                if {[info exists ::eco_made]} { lappend ::eco_made [get_full_name $inst] }
                incr added
            }
            set items $next
            incr level
        }
        # The driver gets a buffer beside it for the top of the tree, whose
        # buffers sit at the centres of their groups: in run 23 a nor2_1
        # left driving them carried 109 fF once routed (1.38 ns).
        if {$level > 0} {
            lassign [$out getAvgXY] found x y
            set buffer "eco11_tree${level}_$added"
            set inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [eco11_sta_net $net] \
                -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name $buffer -net_name ${buffer}_net]
            set db_inst [sta::sta_to_db_inst $inst]
            foreach iterm [$db_inst getITerms] {
                if {[$iterm isOutputSignal] && [info exists ::eco_new_nets]} {
                    lappend ::eco_new_nets [get_full_name [eco11_sta_net [$iterm getNet]]]
                }
            }
            if {[info exists ::eco_made]} { lappend ::eco_made [get_full_name $inst] }
            incr added
        }
        incr rebuilt
    }
    utl::info FLW 1024 "$rebuilt fanout trees deeper than their loads need built again: $removed buffers removed, $added added."
    list $rebuilt $removed $added
}
