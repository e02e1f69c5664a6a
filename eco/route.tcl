source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The flow's routing layers and adjustments, which a new session lacks
source $::env(VIREO_FLOW_DIR)/fastroute.tcl

# EDITS
# Filler cells come out so that new and larger cells find room; the decap
# cells placed ahead of detailed routing stay.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
utl::info FLW 1004 "$fillers filler cells removed."
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
eco_replay $::env(ECO_REPLAY)

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked around the
# placer and given back its status after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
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
# The wires of every net on a cell that is new, resized or moved are
# removed, and the router routes those nets again from the new guides.
set changed 0
set nets {}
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
foreach net $::eco_moved_nets {
    dict set nets [$net getName] $net
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 1000 "$changed cells new, resized or moved; wires of $rerouted of their [dict size $nets] nets removed."

# Thousands of edited nets sent the incremental router into maze passes that
# had not ended after 45 minutes, so the nets without wires are routed by a
# plain global route, whose congestion passes are bounded. Nets that keep
# their wires are left to the detailed router as they are.
global_route -congestion_iterations 30 -allow_congestion -verbose

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas and fill follow in a session of their own (eco/antennas.tcl):
# repair_antennas stopped this session with a segmentation fault in diode
# placement after the first detailed route of run 18.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 1002 "The router left violations in $drc_report."
}
write_db $::env(ECO_OUT)
