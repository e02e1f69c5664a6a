source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl

# WEAK DRIVERS OF LONG NETS AND FANOUT TREES, ON THE ROUTED EDIT
# The setup repair of eco/place.tcl buffers a net to split its loads, not
# to drive one far load, and the routed edit of run 22 lost most of its
# setup on such stages: gates of the smallest and only size of their kind
# driving one load 200 um or more away (a nand3_1 with 51 fF into
# vv_k[15], 0.71 ns at the slow corner; an a221oi_1 with 78 fF into the
# pulse path's step[17], 1.31 ns). The wire itself is fast (about 8 ps for
# 200 um): the delay is the driver's. This stage works on the extraction of
# the routed edit, at the slow corner in the functional mode: a driver on a
# path under ECO11_DRIVER_MARGIN (ns) of setup slack whose stage takes more
# than ECO11_DRIVER_DELAY (ns) into more than ECO11_DRIVER_CAP (fF) gets a
# buffer beside it that drives its net, in ECO11_DRIVER_ROUNDS rounds.
# Registers, buffers and inverters of drive 4 or more, clock nets, port
# nets and held nets are left alone. Each round is measured with the split
# nets estimated and every other net extracted; the buffers are legalized
# with every other cell locked, the nets they split lose their wires, and
# eco/route.tcl routes them in a session of its own.
# repair_timing is not used here. After read_spef its first move starts the
# incremental global router, which stops the session (segmentation fault
# in addDirtyNet, run 23) unless every net was routed globally first, and
# then its buffering stops on RSZ-0074 (run 22).
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_func.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set ::eco_split {}
set ::eco_new_nets {}
set ::eco_made {}
set spef $::env(ECO_SPEF_DIR)/slow.spef
if {![file exists $spef]} {
    utl::error FLW 1150 "$spef is missing."
}
estimate_parasitics -placement
read_spef $spef
proc eco11_worst {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}
lassign [eco11_worst] wns tns
utl::info FLW 1151 [format "Routed edit, extracted: worst setup slack %.3f ns, total negative slack %.1f ns." $wns $tns]
sta::redirect_file_begin $::env(ECO_REPORTS)/eco11_drivers_before.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Drivers that qualify, on the paths under the margin, by pin name.
proc eco11_weak_drivers {} {
    set limit_cap [expr {$::env(ECO11_DRIVER_CAP) * 1e-3}]
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::env(ECO11_DRIVER_MARGIN) -sort_by_slack]
    set chosen {}
    foreach path $paths {
        set previous {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output" && $previous ne {} && ![dict exists $chosen $name]} {
                set iterm [sta::sta_to_db_pin $pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                if {$arrival - $previous > $::env(ECO11_DRIVER_DELAY) && $net ne "NULL" && [$net getSigType] eq "SIGNAL" \
                        && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
                    set master [[$iterm getInst] getMaster]
                    set strong [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [$master getName]]
                    # The load, in pF, as the capacitance check reads it.
                    set cap 0.0
                    foreach item [eco_check_report max_capacitance -net [eco11_sta_net $net]] {
                        if {[lindex $item 0] eq $name} { set cap [lindex $item 2] }
                    }
                    if {!$strong && ![$master isSequential] && [$master getType] eq "CORE" && $cap > $limit_cap} {
                        dict set chosen $name $cap
                    }
                }
            }
            set previous $arrival
        }
    }
    return $chosen
}

set um [expr {double([$block getDbUnitsPerMicron])}]
set added 0

# FANOUT TREES
# With ECO11_DRIVER_TREES = 1, the repair's fanout trees that carry a path
# under the margin are first built again, balanced, where they have more
# levels than their leaves need (eco/trees.tcl). In run 23 this read
# -0.245 ns on the estimate but -0.708 ns once routed (trial 42): the tops
# of the new trees span the copied logic, and the detailed router took
# their nets round the release's wires (a nand2_1 with 64 fF). Off by
# default.
source $::env(VIREO_ROOT)/eco/trees.tcl
if {$::env(ECO11_DRIVER_TREES)} {
    set roots {}
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::env(ECO11_DRIVER_MARGIN) -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![eco11_is_tree_buffer [$iterm getInst] {}]} continue
            # Up the tree to the driver that is not one of its buffers.
            set driver NULL
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver $other }
                }
                if {$driver eq "NULL" || ![eco11_is_tree_buffer [$driver getInst] {}]} break
                set net NULL
                foreach other [[$driver getInst] getITerms] {
                    if {[$other isInputSignal]} { set net [$other getNet] }
                }
            }
            if {$driver ne "NULL"} { dict set roots $driver 1 }
        }
    }
    eco11_balanced_trees {} [dict keys $roots]
    estimate_parasitics -placement
    eco_read_spef $spef $::env(ECO_SPEF_DIR)/drivers.spef
    lassign [eco11_worst] wns tns
    utl::info FLW 1156 [format "Trees on %d roots looked at: worst setup slack %.3f ns, total negative slack %.1f ns." \
        [dict size $roots] $wns $tns]
}
for {set round 1} {$round <= $::env(ECO11_DRIVER_ROUNDS)} {incr round} {
    set chosen [eco11_weak_drivers]
    if {![dict size $chosen]} break
    dict for {name cap} $chosen {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        lassign [$iterm getAvgXY] found x y
        set cell [expr {$cap > 0.060 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        eco_insert $cell $name {} [list [expr {$x / $um}] [expr {$y / $um}]] eco11_drv${round}_$added
        incr added
    }
    # The split nets take the placement estimate, every other net its
    # extraction again.
    estimate_parasitics -placement
    eco_read_spef $spef $::env(ECO_SPEF_DIR)/drivers.spef
    lassign [eco11_worst] wns tns
    utl::info FLW 1152 [format "Round %d: %d drivers given a buffer; worst setup slack %.3f ns, total negative slack %.1f ns." \
        $round [dict size $chosen] $wns $tns]
}

# LEGALIZATION
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set before {}
foreach name $::eco_made {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    dict set before $name [list $inst [$inst getLocation]]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set farthest 0
dict for {name item} $before {
    lassign $item inst location
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
}
estimate_parasitics -placement
eco_read_spef $spef $::env(ECO_SPEF_DIR)/drivers.spef
lassign [eco11_worst] wns tns
utl::info FLW 1153 [format "%d buffers legalized, the farthest moved %.1f um: worst setup slack %.3f ns, total negative slack %.1f ns." \
    $added [expr {$farthest / $um}] $wns $tns]
sta::redirect_file_begin $::env(ECO_REPORTS)/eco11_drivers_after.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# ROUTING
# The nets that a buffer split lose their wires; eco/route.tcl routes them.
set rerouted 0
foreach name [lsort -unique [concat $::eco_split $::eco_new_nets]] {
    # A net of a tree that was taken out is gone.
    set found [get_nets -quiet $name]
    if {![llength $found]} continue
    set net [sta::sta_to_db_net $found]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 1155 "$rerouted nets lost their wires."
write_db $::env(ECO_OUT)
