set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RING SIDES
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set sides {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
            lappend sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    if {[llength $sides] != 4} {
        utl::error FLW 951 "$net_name ring has [llength $sides] sides."
    }
    set upright [lmap side $sides { expr {[lindex $side 3] - [lindex $side 1] > [lindex $side 2] - [lindex $side 0] ? $side : [continue]} }]
    set across [lmap side $sides { expr {[lindex $side 3] - [lindex $side 1] > [lindex $side 2] - [lindex $side 0] ? [continue] : $side} }]
    dict set ring $net_name west [lindex [lsort -integer -index 0 $upright] 0]
    dict set ring $net_name east [lindex [lsort -integer -index 0 $upright] end]
    dict set ring $net_name south [lindex [lsort -integer -index 1 $across] 0]
    dict set ring $net_name north [lindex [lsort -integer -index 1 $across] end]
}
lassign [dict get $ring VDD west] ring_left
lassign [dict get $ring VDD south] - ring_bottom
lassign [dict get $ring VDD east] - - ring_right
lassign [dict get $ring VDD north] - - - ring_top

set ring_via {}
set width [expr {round(10.0 * $dbu)}]
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] && [$box getDX] == $width && [$box getDY] == $width && [$box getBlockVia] ne "NULL"} {
            set ring_via [$box getBlockVia]
        }
    }
}
if {$ring_via eq {}} {
    utl::error FLW 952 "No ring corner via to reuse."
}

# GRID STRAPS TO PADS
# The grid's own pad straps reach every pad but miss the VDD pads, whose pin
# lies under an obstruction. They are replaced by the straps below.
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMin] < $ring_left || [$box xMax] > $ring_right || [$box yMin] < $ring_bottom || [$box yMax] > $ring_top} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# The vias that joined those straps to the ring lie inside it and stay. A
# TopVia2 via that no TopMetal1 or no TopMetal2 shape of its net covers any
# more is one of them; a new strap's via could land on it (TV2.a and TV2.b
# at run 08).
proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc covered {box shapes} {
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x1 <= [$box xMin] && [$box xMax] <= $x2 && $y1 <= [$box yMin] && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}
set orphan_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set metal {TopMetal1 {} TopMetal2 {}}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $metal $layer]} {
                dict lappend metal $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [via_layers $box] ne {TopMetal1 TopMetal2}} continue
            if {![covered $box [dict get $metal TopMetal1]] || ![covered $box [dict get $metal TopMetal2]]} {
                odb::dbSBox_destroy $box
                incr orphan_vias
            }
        }
    }
}
utl::info FLW 955 "Ring vias left by the removed pad straps: $orphan_vias."

# SUPPLY PAD STRAPS
# The ring is fed by the core supply pads alone, one 10 um strap each. VDD
# lands on its pin on TopMetal2, 23.5 to 38.5 um in from the pad's inner
# edge. VSS lands on the innermost band, 2 to 20 um in, on TopMetal1. VDD is
# the outer ring, so a VSS strap crosses it on the other layer.
# A strap keeps the layer's spacing from the other net's shapes, and from
# its own net's grid stripes on that layer, so that its ring via and a
# stripe's via never stand closer than the cut spacing (TV2.b at run 08).
proc strap_clear {net_name layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set x1 [expr {$x1 - $space}]
    set y1 [expr {$y1 - $space}]
    set x2 [expr {$x2 + $space}]
    set y2 [expr {$y2 + $space}]
    foreach other {VDD VSS} {
        foreach wire [[$block findNet $other] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$other eq $net_name && [$box getWireShapeType] eq "RING"} continue
                if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set placed_straps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set net_name VDD }
        sg13g2_IOPadVss { set net_name VSS }
        default { continue }
    }
    set pad [$inst getBBox]
    if {[$pad xMax] <= $ring_left} {
        set edge west
    } elseif {[$pad xMin] >= $ring_right} {
        set edge east
    } elseif {[$pad yMax] <= $ring_bottom} {
        set edge south
    } else {
        set edge north
    }
    lassign [dict get $ring $net_name $edge] rx1 ry1 rx2 ry2 ring_layer

    if {$net_name eq "VDD"} {
        set reach [expr {round(38.5 * $dbu)}]
        set margin [expr {round(7.5 * $dbu)}]
        set layer TopMetal2
    } else {
        set reach [expr {round(20.0 * $dbu)}]
        set margin [expr {round(2.0 * $dbu)}]
        set layer [expr {$edge in {north south} ? "TopMetal1" : "TopMetal2"}]
    }

    # Strap from the ring side's far edge into the pad, and the span across.
    switch $edge {
        west  { set from $rx2; set to [expr {[$pad xMax] - $reach}]; set lo [$pad yMin]; set hi [$pad yMax] }
        east  { set from $rx1; set to [expr {[$pad xMin] + $reach}]; set lo [$pad yMin]; set hi [$pad yMax] }
        south { set from $ry2; set to [expr {[$pad yMax] - $reach}]; set lo [$pad xMin]; set hi [$pad xMax] }
        north { set from $ry1; set to [expr {[$pad yMin] + $reach}]; set lo [$pad xMin]; set hi [$pad xMax] }
    }
    set lo [expr {$lo + $margin}]
    set hi [expr {$hi - $margin - $width}]
    set along [lsort -integer [list $from $to]]

    set placed 0
    set step [expr {round(1.0 * $dbu)}]
    for {set offset 0} {!$placed && $offset <= ($hi - $lo) / 2} {incr offset $step} {
        foreach across [list [expr {($lo + $hi) / 2 - $offset}] [expr {($lo + $hi) / 2 + $offset}]] {
            if {$placed} break
            if {$edge in {west east}} {
                set box [list [lindex $along 0] $across [lindex $along 1] [expr {$across + $width}]]
            } else {
                set box [list $across [lindex $along 0] [expr {$across + $width}] [lindex $along 1]]
            }
            if {![strap_clear $net_name $layer {*}$box]} continue
            set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            odb::dbSBox_create $wire [$tech findLayer $layer] {*}$box STRIPE
            set center [expr {$across + $width / 2}]
            if {$layer ne $ring_layer} {
                if {$edge in {west east}} {
                    odb::dbSBox_create $wire $ring_via [expr {($rx1 + $rx2) / 2}] $center STRIPE
                } else {
                    odb::dbSBox_create $wire $ring_via $center [expr {($ry1 + $ry2) / 2}] STRIPE
                }
            }
            if {$net_name eq "VSS" && $layer eq "TopMetal2"} {
                set band [expr {$to + ($edge eq "west" ? 1 : -1) * round(9.0 * $dbu)}]
                odb::dbSBox_create $wire $ring_via $band $center STRIPE
            }
            set placed 1
            incr placed_straps
        }
    }
    if {!$placed} {
        utl::error FLW 953 "No room for a supply strap to [$inst getName]."
    }
}
utl::info FLW 954 "Supply pad straps: $placed_straps."

# SRAM HALOS
# Put back the halos that pdn.tcl narrowed for the grid, and check them.
if {![info exists ::vireo_sram_halos] || [dict size $::vireo_sram_halos] == 0} {
    utl::error FLW 1041 "No SRAM halos saved before the grid."
}
dict for {name box} $::vireo_sram_halos {
    set inst [$block findInst $name]
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst {*}$box
    set halo [$inst getHalo]
    if {[list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] ne $box} {
        utl::error FLW 1042 "Halo of $name not restored."
    }
}
utl::info FLW 1043 "SRAM halos restored: [dict size $::vireo_sram_halos]."
