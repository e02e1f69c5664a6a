source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl
# The copied cones are repaired at the slow corner in the functional mode,
# as the flow repairs the whole design; the other corners and modes are
# judged and repaired by the closing ECO after routing.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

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
# The pins of each routed net, so that a net whose pins change without any
# of its cells changing (a pin swap of the repair, two nets merged by a
# buffer removal) is routed again too. The edit (eco/functional.tcl) runs
# in this scope, so the names stay apart from its variables.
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
set eco11_start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set eco11_start_pins [$net getName] [eco11_net_pins $net]
}
eco_replay $::env(ECO_REPLAY)

# SYNTHESIS BUFFERS
# The copied cones carry the buffers that ABC put into the patched netlist
# (599 of 6,165 cells in run 19's first trials), which the flow removes from
# release 1.0's netlist before placement (REMOVE_ABC_BUFFERS). Left in, the
# repair buffered their nets again, and a path of the velocity loop carried
# both kinds. They are removed here too. The nets that lost a load are kept
# by name, since a removal merges two nets into one.
set moved_nets {}
foreach net $::eco_moved_nets {
    lappend moved_nets [$net getName]
}
set abc_buffers {}
foreach inst $::eco11_new_cells {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend abc_buffers [$inst getName]
    }
}
# remove_buffers takes instance names; given none, or names it cannot
# find, it removes every buffer of the design, the clock tree's too, so the
# count is checked.
if {[llength $abc_buffers]} {
    set count [llength [$block getInsts]]
    remove_buffers {*}$abc_buffers
    if {$count - [llength [$block getInsts]] != [llength $abc_buffers]} {
        utl::error FLW 1007 "remove_buffers took [expr {$count - [llength [$block getInsts]]}] cells for [llength $abc_buffers] synthesis buffers."
    }
}
utl::info FLW 1008 "[llength $abc_buffers] synthesis buffers of the copied cones removed."
# The edited netlist, before placement and repair, for an early
# equivalence check.
write_db [file join [file dirname $::env(ECO_OUT)] 6_1_edited.odb]

# LEGALIZATION
# Only new, resized and moved cells move. Every other cell is locked around the
# placer and given back its status after.
proc eco11_legalize {placed} {
    set locked [eco11_lock $placed]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# In the repair rounds, release cells other than registers and the clock
# network's cells may give way to the repair's cells (ECO11_YIELD = 1);
# registers that the repair resized move too.
proc eco11_legalize_repair {placed} {
    if {!$::env(ECO11_YIELD)} {
        eco11_legalize $placed
        return
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        set keep [expr {[$master isSequential] || [$master getType] ne "CORE"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
        }
        set name [$inst getName]
        if {$keep && [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [$master getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# HELD NETS
# The nets between release cells alone and the nets of the ports are held
# (dont_touch) through the electrical repair, which otherwise buffered 1,254
# release nets on placement parasitics (run 19, trial 13). The setup repair
# then runs with only the ports' nets held, since its moves stopped on held
# release nets (ODB-0372) even with pin swaps, clones, buffer removals and
# its last pass left out; it works only on failing paths, and release 1.0's
# own paths meet setup on these parasitics (worst slack 0.000 ns).
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_func.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set touched_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched_nets [$net getName] $net
    }
}
set port_nets {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
set release_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend release_nets $net
}
utl::info FLW 1009 "[dict size $touched_nets] nets of new cells; [llength $release_nets] release nets and [llength $port_nets] port nets held."

# GLOBAL PLACEMENT OF THE NEW CELLS
# The net-centre spots of eco/functional.tcl pull a cone together at one
# point. Legalized from there, cells moved by up to 145 um, and the nets of
# one or two loads on the worst path, a borrow chain, carried 40 to 70 fF
# (9.6 ns of setup lost at the slow corner before repair). The new cells are
# therefore spread from those spots by the global placer at the flow's
# density, timing-driven, with every release cell locked, and only then
# legalized.
proc eco11_lock {placed {free {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        if {[dict exists $free $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# CONE ENDS
# The global placer leaves a cone's last gate where the density allows, and
# on the worst path of run 19's trials (into the profile generator's
# rise_k[16]) such a gate drove 39 fF of wire to its register alone (0.54 ns
# at the slow corner). A new cell whose loads are all register pins of
# release cells is therefore put at the centre of those registers, either
# after the global placement, so that the legalization finds it the nearest
# free site (ECO11_PULL_ENDS = 1, run 19, trial 20: worst slack -0.911
# against -1.218 ns), or before it and held there (ECO11_PULL_ENDS = 2),
# so that the placer puts the rest of each cone between its sources and its
# ends.
proc eco11_pull_ends {placed} {
    set block [ord::get_db_block]
    set pulled 0
    set pulled_insts {}
    set distance 0.0
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] || [[$inst getMaster] isSequential]} continue
        set loads {}
        set ok 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { set ok 0; break }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set sink [$load getInst]
                if {![[$sink getMaster] isSequential] || ![dict exists $placed [$sink getName]]} { set ok 0; break }
                lappend loads $sink
            }
            if {[llength [$net getBTerms]]} { set ok 0 }
        }
        if {!$ok || ![llength $loads]} continue
        set sx 0.0
        set sy 0.0
        foreach sink $loads {
            lassign [$sink getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set x [expr {round($sx / [llength $loads])}]
        set y [expr {round($sy / [llength $loads])}]
        lassign [$inst getLocation] x0 y0
        set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
        $inst setLocation $x $y
        lappend pulled_insts $inst
        incr pulled
    }
    set um [expr {[[ord::get_db_tech] getDbUnitsPerMicron]}]
    utl::info FLW 1018 [format "%d cone ends put at their registers, %.1f um each on average." \
        $pulled [expr {$pulled ? $distance / $pulled / $um : 0.0}]]

    # CHAINS
    # With ECO11_PULL_DEPTH above 1, a new cell whose output has one load,
    # a cell pulled in the level before, goes to that cell, up to that many
    # levels from the register. In trial 31 of run 22 the worst path ended
    # in a nand3_1 driving 46 fF of wire (0.63 ns at the slow corner) to the
    # cone end that had been put at rise_k[19]; pulled along, the gates of
    # one bit stay at their register and the long wire is driven by the
    # buffers of the select tree ahead of them.
    set level $pulled_insts
    for {set depth 2} {$depth <= $::env(ECO11_PULL_DEPTH)} {incr depth} {
        set members {}
        foreach inst $level { dict set members [$inst getName] $inst }
        set next {}
        set moved 0.0
        foreach inst [$block getInsts] {
            if {[dict exists $placed [$inst getName]] || [[$inst getMaster] isSequential]} continue
            set loads {}
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} { set loads {}; break }
                foreach load [$net getITerms] {
                    if {$load ne $iterm} { lappend loads [$load getInst] }
                }
            }
            if {$outputs != 1 || [llength $loads] != 1} continue
            set sink [lindex $loads 0]
            if {![dict exists $members [$sink getName]]} continue
            lassign [$sink getLocation] x y
            lassign [$inst getLocation] x0 y0
            set moved [expr {$moved + abs($x - $x0) + abs($y - $y0)}]
            $inst setLocation $x $y
            lappend next $inst
        }
        utl::info FLW 1021 [format "Level %d: %d cells with one load put at it, %.1f um each on average." \
            $depth [llength $next] [expr {[llength $next] ? $moved / [llength $next] / $um : 0.0}]]
        lappend pulled_insts {*}$next
        set level $next
    }
    return $pulled_insts
}
# NEIGHBOURS
# With ECO11_FREE_NEIGHBOURS = 1, the release's logic cells that drive a net
# of at most ECO11_FREE_FANOUT pins which a new cell reads join the global
# placement and the legalization, so that the release's tests that the
# copied logic joins (the floor test of run 21's worst path, placed for the
# clamp logic that the edit swept) can move towards it. Registers, the clock
# network, and cells that are not core cells stay locked.
proc eco11_neighbours {placed} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > $::env(ECO11_FREE_FANOUT)} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set cell [$other getInst]
                set name [$cell getName]
                if {![dict exists $placed $name] || [$cell getPlacementStatus] ne "PLACED"} continue
                set master [$cell getMaster]
                if {[$master isSequential] || [$master getType] ne "CORE"} continue
                set clocked 0
                foreach pin [$cell getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} { set clocked 1 }
                }
                if {!$clocked} { dict set free $name 1 }
            }
        }
    }
    utl::info FLW 1020 "[dict size $free] release logic cells next to the new cells join their placement."
    return $free
}
set free {}
if {$::env(ECO11_FREE_NEIGHBOURS)} {
    set free [eco11_neighbours $placed]
}
set locked [eco11_lock $placed $free]
if {$::env(ECO11_PULL_ENDS) == 2} {
    foreach inst [eco11_pull_ends $placed] {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY) -timing_driven
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

if {$::env(ECO11_PULL_ENDS) == 1} {
    eco11_pull_ends $placed
}
eco11_legalize $placed

# TIMING REPAIR OF THE COPIED CONES
# The patched netlist is synthesis output, without the buffering and sizing
# that the flow's placement and routing stages gave release 1.0: its cones
# hold nets of up to 283 loads, and on the first routed edit (run 18) the
# functional mode missed setup by 24 ns at the slow corner on 360 endpoints.
# The new cells are therefore repaired for slew, capacitance, fanout and
# setup on placement parasitics before any of their nets is routed. Their
# nets are also held to ECO11_WIRE_LENGTH (um) each: the step path into the
# pulse path crosses some 450 um, which release 1.0 had 4.7 ns of slack
# for at synthesis and release 1.1 has 2.1 ns. Hold is left to the closing
# ECO.
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
utl::info FLW 1010 [format "Before repair: worst setup slack %.3f ns, total negative slack %.1f ns." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
sta::redirect_file_begin $::env(ECO_REPORTS)/eco11_edit_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(ECO11_WIRE_LENGTH)
foreach net $release_nets {
    $net setDoNotTouch 0
}

# BALANCED FANOUT TREES
# With ECO11_TREES = 1 the fanout trees that the electrical repair built on
# the new nets, where deeper than their leaves need, are built again,
# balanced by place (eco/trees.tcl). In run 23 (trial 36) this lifted the
# first repair round from -1.912 to -1.327 ns, but the second ended at
# -0.807 ns against -0.495, and the routed edit read -1.089 ns; it is off.
source $::env(VIREO_ROOT)/eco/trees.tcl
if {$::env(ECO11_TREES)} {
    eco11_balanced_trees $placed {}
    estimate_parasitics -placement
    utl::info FLW 1025 [format "After the trees: worst setup slack %.3f ns, total negative slack %.1f ns." \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
utl::info FLW 1011 [format "After electrical repair: worst setup slack %.3f ns, total negative slack %.1f ns." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Setup repair strings rebuffer cells on side paths, each string slower than
# the path it was meant to mend (37 in one string into the profile
# generator's s[2] in run 19's trials). As in the flow's tree stage, strings
# of three or more of the new cells go (ECO11_STRINGS = 1), and the paths
# are sized again. Before legalization the removal reads worse (trial 22:
# from -0.579 to -0.657 ns in the first round), but the strings do not
# survive the legalization: kept, the first round ended at -1.899 ns
# (trial 23) against -0.696 with them removed.
# The repair names its cells inside the module of the pin it mends
# (u_core/u_profile_gen/rebuffer30906), so the name is matched after the
# last '/'.
proc eco11_is_rebuffer {inst} {
    return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}
proc eco11_rebuffer_driver {net placed} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [eco11_is_rebuffer $inst] && ![dict exists $placed [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}
proc eco11_remove_strings {placed} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![eco11_is_rebuffer $inst] || [dict exists $placed [$inst getName]]} continue
        set members [list $inst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        while {$input ne "NULL"} {
            set driver [eco11_rebuffer_driver $input $placed]
            if {$driver eq "NULL"} break
            lappend members $driver
            set input NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
        }
        if {[llength $members] >= 3} {
            foreach member $members { dict set chained [$member getName] 1 }
        }
    }
    set chained [dict keys $chained]
    utl::info FLW 1014 "[llength $chained] new rebuffer cells in strings of three or more removed."
    if {[llength $chained]} {
        set count [llength [$block getInsts]]
        remove_buffers {*}$chained
        if {$count - [llength [$block getInsts]] != [llength $chained]} {
            utl::error FLW 1015 "remove_buffers took [expr {$count - [llength [$block getInsts]]}] cells for [llength $chained] rebuffer cells."
        }
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $::env(ECO11_SETUP_MARGIN) -sequence "sizeup" -verbose
    }
}

# WEAK DRIVERS OF LONG NETS
# The setup repair buffers a net to split its loads, not to drive one far
# load. On the routed edit of run 22 the worst paths ended in gates of the
# smallest and only size of their kind driving one load 200 um or more
# away: a nand3_1 with 51 fF into vv_k[15] (0.71 ns at the slow corner), a
# nand3_1 with 55 fF into rise_k[19] (0.65 ns), an a221oi_1 with 78 fF into
# the pulse path's step[17] (1.31 ns). The wire itself is fast (about 8 ps
# for 200 um): the delay is the driver's. With ECO11_DRIVER_BUFFERS = 1, each
# round of the repair after the first starts by giving such drivers a
# buffer beside them that drives their net: a driver on a path under the
# repair's margin whose stage takes more than ECO11_DRIVER_DELAY (ns) into
# more than ECO11_DRIVER_CAP (fF). Registers, buffers and inverters of drive
# 4 or more, clock nets and port nets are left alone. The round's repair then sizes
# the buffers with the rest.
proc eco11_driver_buffers {round} {
    set block [ord::get_db_block]
    set limit_delay $::env(ECO11_DRIVER_DELAY)
    set limit_cap [expr {$::env(ECO11_DRIVER_CAP) * 1e-3}]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO11_SETUP_MARGIN) -sort_by_slack]
    set chosen {}
    foreach path $paths {
        set previous {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $previous ne {} && ![dict exists $chosen [get_full_name $pin]]} {
                set delay [expr {$arrival - $previous}]
                set iterm [sta::sta_to_db_pin $pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                if {$delay > $limit_delay && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
                    set master [[$iterm getInst] getMaster]
                    set strong [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [$master getName]]
                    # The load, in pF, as the capacitance check reads it.
                    set cap 0.0
                    foreach item [eco_check_report max_capacitance -net [eco11_sta_net $net]] {
                        if {[lindex $item 0] eq [get_full_name $pin]} { set cap [lindex $item 2] }
                    }
                    if {!$strong && ![$master isSequential] && [$master getType] eq "CORE" && $cap > $limit_cap} {
                        dict set chosen [get_full_name $pin] [list $iterm $cap]
                    }
                }
            }
            set previous $arrival
        }
    }
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    dict for {name item} $chosen {
        lassign $item iterm cap
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set cell [expr {$cap > 0.060 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set buffer "eco11_driver${round}_$count"
        insert_buffer -buffer_cell $cell -net [eco11_sta_net $net] -location [list [expr {$x / $um}] [expr {$y / $um}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr count
    }
    estimate_parasitics -placement
    utl::info FLW 1022 [format "Round %d: %d weak drivers of long nets given a buffer; worst setup slack %.3f ns." \
        $round $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# ECO11_ROUNDS rounds of setup repair, each legalized and measured again.
for {set round 1} {$round <= $::env(ECO11_ROUNDS)} {incr round} {
    if {$round > 1 && $::env(ECO11_DRIVER_BUFFERS)} {
        eco11_driver_buffers $round
    }
    repair_timing -setup -setup_margin $::env(ECO11_SETUP_MARGIN) -verbose
    if {$::env(ECO11_STRINGS)} {
        eco11_remove_strings $placed
    }
    eco11_legalize_repair $placed
    estimate_parasitics -placement
    utl::info FLW 1012 [format "Setup repair, round %d, legalized: worst setup slack %.3f ns, total negative slack %.1f ns, %d cells added." \
        $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [expr {[llength [$block getInsts]] - $cells_before}]]
}
foreach net $port_nets {
    $net setDoNotTouch 0
}
# The worst paths left, for the run record.
sta::redirect_file_begin $::env(ECO_REPORTS)/eco11_repair_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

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
foreach name $moved_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 1000 "$changed cells new, resized or moved; wires of $rerouted of their [dict size $nets] nets removed."
# Nets that kept their wires although their pins changed: the repair swaps
# the inputs of release cells that it does not resize or move (run 19,
# trial 19: the detailed router stopped with DRT-0206 on ten such nets,
# whose wires still ended on the old pin).
set repinned 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $eco11_start_pins $name] && [dict get $eco11_start_pins $name] eq [eco11_net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr repinned
}
utl::info FLW 1019 "$repinned more nets whose pins changed, with no cell of theirs new, resized or moved, lost their wires."

write_db $::env(ECO_OUT)
