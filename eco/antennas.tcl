source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
source $::env(VIREO_FLOW_DIR)/fastroute.tcl

# HOLD MARGIN
# The delay cells of eco/hold.tcl, if any, are replayed and legalized with
# every other cell locked, the nets they split lose their wires, and those
# nets are routed again, as the closing ECO routes its own edits.
if {[env_var_exists_and_non_empty ECO11_HOLD_REPLAY]} {
    source $::env(VIREO_FLOW_DIR)/eco_checks.tcl
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    eco_replay $::env(ECO11_HOLD_REPLAY)
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 1126 "[llength $::eco_made] delay cells of the hold margin placed; wires of their [dict size $nets] nets removed."
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco11_hold_drc.rpt -droute_end_iter 64 -verbose 1
    set drc_report $::env(ECO_REPORTS)/eco11_hold_drc.rpt
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        utl::error FLW 1127 "The router left violations in $drc_report."
    }
}

# ANTENNAS
# repair_antennas stopped the routing session of run 18 with a segmentation
# fault in diode placement, since that session's global router holds routes
# of the edited nets only. Here a diode goes beside every gate pin that the
# check names, the diodes alone are legalized, and the nets are routed again,
# three rounds at most.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set route_args [list -output_drc $::env(ECO_REPORTS)/eco11_antennas_drc.rpt -droute_end_iter 64 -verbose 1]
set added 0
for {set round 0} {$round < 3} {incr round} {
    set report $::env(ECO_REPORTS)/eco11_antennas_round$round.log
    if {![check_antennas -report_file $report -verbose]} break

    # Violating gate pins from the report
    set pins [dict create]
    set net ""
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*VIOLATED*" $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $stream
    if {![dict size $pins]} {
        utl::error FLW 1120 "check_antennas reports violations, but $report names no pin."
    }

    set nets [dict create]
    dict for {pin name} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 1121 "Pin $pin of the antenna report is on no cell."
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set target [$iterm getNet]
        incr added
        set cell [odb::dbInst_create $block $diode eco11_antenna_$added]
        [$cell findITerm A] connect $target
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        dict set nets [$target getName] $target
    }

    # Legalization of the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match eco11_antenna_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    dict for {name target} $nets {
        if {[$target getWire] ne "NULL"} { odb::dbWire_destroy [$target getWire] }
    }
    utl::info FLW 1122 "Round $round: [dict size $pins] gate pins on [dict size $nets] nets, $added diodes in all."
    global_route -congestion_iterations 30 -allow_congestion
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(ECO_REPORTS)/eco11_antennas_final.log -verbose]} {
    utl::error FLW 1123 "Antenna violations remain after three rounds."
}
set drc_report $::env(ECO_REPORTS)/eco11_antennas_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 1124 "The router left violations in $drc_report."
}
if {![design_is_routed]} {
    utl::error FLW 1125 "The design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)
