read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_layer Metal5
set top_number [[$tech findLayer $top_layer] getNumber]

# PAD OUTLINES
# Port nets reach TopMetal2 only inside the pad cells and the bond pads
# placed on them.
set outlines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] || [$master getType] in {COVER COVER_BUMP}} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $outlines]} {
    utl::error FLW 966 "$::env(ODB) holds no pad or bond pad cells."
}

# PARTS OUTSIDE THE PADS
proc outside {box outlines} {
    lassign $box x1 y1 x2 y2
    for {set index 0} {$index < [llength $outlines]} {incr index} {
        lassign [lindex $outlines $index] a1 b1 a2 b2
        if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} continue
        set pieces {}
        if {$a1 > $x1} { lappend pieces [list $x1 $y1 $a1 $y2] }
        if {$a2 < $x2} { lappend pieces [list $a2 $y1 $x2 $y2] }
        set left [expr {max($x1, $a1)}]
        set right [expr {min($x2, $a2)}]
        if {$b1 > $y1} { lappend pieces [list $left $y1 $right $b1] }
        if {$b2 < $y2} { lappend pieces [list $left $b2 $right $y2] }
        set rest [lrange $outlines [expr {$index + 1}] end]
        foreach piece $pieces {
            if {[outside $piece $rest]} { return 1 }
        }
        return 0
    }
    return 1
}

set findings {}
set inside 0

proc judge {net layer box} {
    global findings inside outlines top_number
    if {[$layer getNumber] <= $top_number} return
    if {[llength $box] && ![outside $box $outlines]} {
        incr inside
        return
    }
    lappend findings [list [$net getName] [$layer getName] $box]
}

# WIRES
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode_name([set odb::dbWireDecoder_$name]) $name
}
set decoder [odb::dbWireDecoder]
set nets 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set swires [$net getSWires]
    if {$wire eq "NULL" && ![llength $swires]} continue
    incr nets

    # The port nets are special here, so special wiring is read as well.
    foreach swire $swires {
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getUpperLayer]
            } else {
                set layer [$box getTechLayer]
            }
            judge $net $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set point {}
    while {[set opcode $opcode_name([$decoder next])] ne "END_DECODE"} {
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set point {}
            }
            POINT - POINT_EXT {
                set next [lrange [$decoder getPoint] 0 1]
                if {[llength $point] && $next ne $point} {
                    incr shapes
                    set layer [$decoder getLayer]
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $point x1 y1
                    lassign $next x2 y2
                    judge $net $layer [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                }
                set point $next
            }
            VIA - TECH_VIA {
                # The decoder gives the layer a via leaves on, which is Metal5
                # for a TopVia1 taken downwards, so vias go by their cut layer.
                incr shapes
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set bounds [$via getBBox]
                lassign $point x y
                judge $net [[$via getBottomLayer] getUpperLayer] [list [expr {$x + [$bounds xMin]}] [expr {$y + [$bounds yMin]}] \
                    [expr {$x + [$bounds xMax]}] [expr {$y + [$bounds yMax]}]]
            }
            RECT {
                # The Tcl binding does not return a patch's offsets, so a
                # patch above the top layer counts wherever it lies.
                incr shapes
                judge $net [$decoder getLayer] {}
            }
        }
    }
}
if {!$nets} {
    utl::error FLW 967 "$::env(ODB) holds no routed signal or clock nets."
}

# VERDICT
proc microns {box} {
    global dbu
    if {![llength $box]} { return patch }
    return [join [lmap value $box { format %.2f [expr {double($value) / $dbu}] }]]
}

set pads "[llength $outlines] pad and bond pad cells"
if {![llength $findings]} {
    puts "PASS layers: $nets signal and clock nets with $shapes wire shapes read, none above $top_layer outside the $pads ($inside inside them)"
    exit 0
}
foreach finding [lrange $findings 0 19] {
    lassign $finding name layer box
    puts [format "%-40s %-10s %s" $name $layer [microns $box]]
}
set names [lsort -unique [lmap finding $findings { lindex $finding 0 }]]
puts "FAIL layers: [llength $findings] of $shapes wire shapes, on [llength $names] of $nets signal and clock nets, lie above $top_layer outside the $pads"
exit 1
