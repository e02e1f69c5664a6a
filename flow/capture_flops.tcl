# CAPTURE FLOPS UNDER THE SRAM PINS
# Every SRAM output feeds one capture flop with nothing in between, and the
# specification puts that flop under the pin it captures: routed in run 11,
# flops placed 250 um away loaded A_DOUT with up to 160 fF against 64. After
# global placement each capture flop goes to the pin's x, in the row outside
# the pin-edge halo, and the detailed placer legalizes it from there.
source $::env(VIREO_FLOORPLAN)
set block [ord::get_db_block]
set moved 0
set left {}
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
        $flop setLocation [expr {$x - $width / 2}] $flop_y
        $flop setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 1040 "$moved capture flops moved under their SRAM pins."
if {[llength $left]} {
    utl::warn FLW 1041 "[llength $left] SRAM outputs without one capture flop stay where they are: [join $left {, }]"
}
