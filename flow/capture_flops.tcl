# CAPTURE FLOPS UNDER THE SRAM PINS
# Every SRAM output feeds one capture flop with nothing in between, and the
# specification puts that flop under the pin it captures: routed in run 11,
# flops placed 250 um away loaded A_DOUT with up to 160 fF against 64. After
# global placement each capture flop goes to the pin's x, in the row outside
# the pin-edge halo, and the detailed placer legalizes it from there.
# There it drives its loads in the logic over a long net: routed in run 14,
# z_capture[5] carried 338.6 fF against the 300 fF limit of
# sg13g2_sdfrbpq_1, and xy_capture[16] took 1.67 ns at the slow corner into
# 321 fF and set the worst setup path. Each moved flop is therefore given
# the drive-2 cell of its family (sg13g2_sdfrbpq_2: 0.6 pF limit, the same
# D pin capacitance on the SRAM output).
source $::env(VIREO_FLOORPLAN)
set block [ord::get_db_block]
set moved 0
set sized 0
set left {}
proc stronger_flop {master} {
    if {![regexp {^(.*)_1$} [$master getName] -> family]} { return NULL }
    [ord::get_db] findMaster ${family}_2
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set pins_down [expr {[$sram getOrient] in {R0 MY}}]
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach sink [[$iterm getNet] getITerms] {
            if {$sink ne $iterm && [$sink isInputSignal]} { lappend loads $sink }
        }
        set flop [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$flop eq "NULL" || ![string match sg13g2_*df* [[$flop getMaster] getName]] || [$flop isFixed]} {
            lappend left "[string map {\\ {}} [$sram getName]]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        set margin [expr {round($halo_pin * [$block getDbUnitsPerMicron])}]
        set flop_y [expr {$pins_down ? [$box yMin] - $margin - $height : [$box yMax] + $margin}]
        set stronger [stronger_flop [$flop getMaster]]
        if {$stronger ne "NULL"} {
            if {![$flop swapMaster $stronger]} {
                utl::error FLW 1042 "[$flop getName] could not take [$stronger getName]."
            }
            set width [$stronger getWidth]
            incr sized
        }
        $flop setLocation [expr {$x - $width / 2}] $flop_y
        $flop setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 1040 "$moved capture flops moved under their SRAM pins, $sized of them given drive 2."
if {[llength $left]} {
    utl::warn FLW 1041 "[llength $left] SRAM outputs without one capture flop stay where they are: [join $left {, }]"
}
