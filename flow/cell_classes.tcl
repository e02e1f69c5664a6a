# CELL CLASSES
# Standard cells are sorted by their LEF class first and then, for plain CORE
# cells, by the name that the inserting step gives them. Hold repair names its
# buffers holdN. Delay cells never come from synthesis, so a sg13g2_dlygate
# that the clock tree did not place for balance counts as hold repair whatever
# its name.
set report_order {netlist tie clock_tree hold repair antenna filler decap tap sram pad other}

# Utilization counts every cell that the design needs, antenna diodes
# included, and leaves out what only fills rows.
set counted_classes {netlist tie clock_tree hold repair antenna}

# Last part of a hierarchical name. An escaped slash (clkbuf_leaf_9_u_core\/clk)
# belongs to the name.
proc instance_base {inst} {
    lindex [split [string map {\\/ \x01} [$inst getName]] /] end
}

proc cell_class {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    set cell [$master getName]
    set base [instance_base $inst]
    switch -glob -- $type {
        BLOCK* { return sram }
        PAD* - COVER* - RING { return pad }
        CORE_SPACER { return [expr {[string match *decap* $cell] ? "decap" : "filler"}] }
        CORE_WELLTAP - ENDCAP* { return tap }
        CORE_ANTENNACELL { return antenna }
        CORE_TIEHIGH - CORE_TIELOW { return tie }
        CORE {}
        default { return other }
    }
    if {[regexp {^hold\d+(_\d+)?$} $base]} {
        return hold
    }
    if {[regexp {^(clkbuf|clkload|clock_balance|clock_generator_delay|clock_split|delaybuf)(_|\d)} $base]} {
        return clock_tree
    }
    if {[string match sg13g2_dlygate* $cell]} {
        return hold
    }
    if {[string match sg13g2_tie* $cell]} {
        return tie
    }
    if {[regexp {^(rebuffer|split|wire|max_length|max_cap|fanout|load_slew|buffer|clone|input|output|place)\d+(_\d+)?$} $base]} {
        return repair
    }
    return netlist
}

# Count and area (database units squared) of every class present.
proc cell_area_by_class {block} {
    set by_class {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [cell_class $inst]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[dict exists $by_class $class]} {
            lassign [dict get $by_class $class] count total
        } else {
            lassign {0 0.0} count total
        }
        dict set by_class $class [list [incr count] [expr {$total + $area}]]
    }
    return $by_class
}
