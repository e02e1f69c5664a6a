# CLOCK GATES AT THEIR SINKS
# Each group root gate, the half-rate gate and the test clock muxes move to
# the centre of the registers they clock, so that the four group trees start
# from the middle of their regions and come out with similar latency.
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {u_clk_rst/u_(gate_g[0-3]|gate_half|vec_clk_mux|spi_clk_mux)/u_(icg|mux)$} $name]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq [$inst getMaster]} continue
        if {![[[$iterm getInst] getMaster] isBlock] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { utl::error FLW 970 "$name clocks no register." }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [format "%s (%.0f, %.0f) for %d registers" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs]]
}
utl::info FLW 971 "Clock gates moved: [join $moved {; }]"
detailed_placement

# ENABLE NETS
# The moved gates' enables now run across the core from the phase counter,
# and one reached 3.2 ns of slew (run 07), so their drivers are repaired.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement
