source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl

# SETUP REPAIR OF THE ROUTED EDIT
# The copied cones are repaired on placement parasitics in eco/place.tcl,
# and the routed edit then reads about 0.25 ns worse (run 21: -0.495 ns at
# placement, -0.742 ns routed), which the closing ECO, sizing only, does not
# win back (-0.610 ns). This round repairs setup on the routed edit, on its
# extraction at the slow corner in the functional mode, with the moves of
# ECO11_ROUTED_SEQUENCE, up to ECO11_ROUTED_MARGIN (ns). As in the flow's
# ECO rounds, the global router follows the edits from the start, only new
# and resized cells are legalized, the nets whose pins changed lose their
# wires, and the incremental and detailed routers route them again in the
# same session. The capture and mbist modes time these paths as func does;
# every mode and corner is judged again by the closing ECO.
#
# What run 22 found on the routed edit of this ECO:
# * Every net is routed globally first. The routed edit's stored guides are
#   those of the nets that eco/route.tcl routed, and without the incremental
#   mode the repair's first pin swap stopped the session in the global
#   router (segmentation fault in addDirtyNet).
# * Buffering, cloning and load splitting stop with RSZ-0074 (a tree built
#   from the global routes of a net such as profile_gen's speed_up reaches
#   one of its three pins), also with -skip_buffering and with the
#   placement estimate set after the incremental mode. Sizing and pin swaps
#   (the default sequence, sizeup,swap) run: -0.738 to -0.531 ns on the
#   placement estimate of the changed nets, but -0.770 ns on the extraction
#   once they were routed again, so the round is off by default
#   (ECO11_SETUP in eco/eco.mk).
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_func.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Filler cells, if any, come out so that new and larger cells find room
# (the routed edit has none; eco/antennas.tcl places them).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc eco11_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [eco11_net_pins $net]
}
# The ports' nets are held, as in eco/place.tcl: the pads and their timing
# are release 1.0's.
set port_nets {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}

set cells_before [llength [$block getInsts]]
source $::env(VIREO_FLOW_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
# Every net takes the extraction; the nets that the repair changes take the
# placement estimate.
estimate_parasitics -placement
set spef $::env(ECO_SPEF_DIR)/slow.spef
if {![file exists $spef]} {
    utl::error FLW 1140 "$spef is missing."
}
read_spef $spef
utl::info FLW 1141 [format "Routed edit, extracted: worst setup slack %.3f ns, total negative slack %.1f ns." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
sta::redirect_file_begin $::env(ECO_REPORTS)/eco11_setup_before.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

repair_timing -setup -setup_margin $::env(ECO11_ROUTED_MARGIN) -sequence $::env(ECO11_ROUTED_SEQUENCE) -verbose
utl::info FLW 1142 [format "After repair, before routing: worst setup slack %.3f ns, total negative slack %.1f ns, %d cells added." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [expr {[llength [$block getInsts]] - $cells_before}]]

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set nets {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [eco11_net_pins $net]} continue
    dict set nets $name $net
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 1143 "$changed cells new, resized or moved; wires of $rerouted of their [dict size $nets] nets removed."
global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/eco11_setup_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 1144 "The router left violations in $drc_report."
}
if {![design_is_routed]} {
    utl::error FLW 1145 "The design has unrouted nets."
}
foreach net $port_nets {
    $net setDoNotTouch 0
}
write_db $::env(ECO_OUT)
