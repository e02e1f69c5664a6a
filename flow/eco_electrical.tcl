source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl

# SESSION
# Slew and capacitance are worst at the slow corner, where the SRAM inputs
# allow 0.595 ns against 0.476 at typical but slew 1.7 times as much, and
# the setup margin is judged there in the functional mode. The other corners
# and modes are judged after routing.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_func.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The placement estimate serves only the nets that a buffer splits.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF_DIR)/slow.spef

set margin $::env(ECO_ELECTRICAL_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set changes [open $::env(ECO_CHANGES).part w]

proc signal_violations {} {
    lsearch -all -inline -index 1 [eco_violations] signal
}

proc setup_slack {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e30 }
    get_property [lindex $paths 0] slack
}

# A buffer goes beside its driver. For an SRAM pin that is just outside the
# halo on the pin's edge, as capture_flops.tcl places the capture flops.
proc buffer_location {driver} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$driver getAvgXY] found x y
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        set sides [lsort -integer -index 0 [list \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [$halo yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + [$halo yMax] + $step}]] \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [$halo xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + [$halo xMax] + $step}] $y]]]
        lassign [lindex $sides 0] distance x y
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# HALF-RATE TREE
# The builder gives the half-rate gate's subtree four levels against about
# fourteen in the register trees. In the test modes its head-link and laser
# registers are port registers on clk, and in run 24 they came 0.594 ns
# ahead of the port registers' mean at the slow corner, where 0.5 is
# allowed. Delay cells go ahead of the gate until its registers' mean
# latency is within ECO_HALF_SKEW of the mean of clk's registers. The timer
# keeps a generated clock's source latency from before the edit, so the
# added delay is read at the gate's clock pin.
proc mean_latency {clock} {
    set total 0.0
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}
set half_gate u_core/u_clk_rst/u_gate_half/u_icg
set half_clock [get_pins $half_gate/CLK]
set half_before [expr {[mean_latency clk] - [mean_latency clk_half]}]
set half_start [get_property $half_clock arrival_max_rise]
set half_cells 0
while {$half_before - ([get_property $half_clock arrival_max_rise] - $half_start) > $::env(ECO_HALF_SKEW) && $half_cells < 4} {
    set feed [get_pins -of_objects [get_nets -of_objects $half_clock] -filter "direction==output"]
    lassign [[[sta::sta_to_db_pin $half_clock] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set command [list eco_insert sg13g2_dlygate4sd1_1 [eco_driver_spec $feed] [get_full_name $half_clock] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] half_delay]
    eval $command
    puts $changes $command
    set command "\[sta::sta_to_db_net \[get_nets -of_objects \[get_pins $half_gate/CLK\]\]\] setSigType CLOCK"
    eval $command
    puts $changes $command
    incr half_cells
}
utl::info FLW 988 [format "Half-rate registers %.3f ns ahead of clk's mean, %.3f ns after %d delay cells." \
    $half_before [expr {$half_before - ([get_property $half_clock arrival_max_rise] - $half_start)}] $half_cells]

# SIZING
# The driver of each net is sized up to the weakest cell that clears the
# net with the margin. Nets that no size clears, and nets driven by an SRAM,
# are left for a buffer. On a net whose setup slack is under the setup
# margin a size is taken only if the slack through the driver does not
# fall, and a buffer goes in only where the net has one or two loads. Such a
# net is a long wire, and a buffer beside its driver takes the wire off the
# weak cell, which shortens the path as well: in run 26 two o21ai_1 in a
# BIST collar drove 180 and 191 fF of wire to one load each, with slews of
# 2.7 and 2.2 ns and 4.9 ns of delay between them, on the worst setup path.
# Returns what was done, "buffer", or why nothing was.
proc size_net {net} {
    global margin setup_margin changes
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] + [llength $ports] != 1} {
        return "left: [expr {[llength $drivers] + [llength $ports]}] drivers"
    }
    if {[llength $ports]} {
        return "left: driven by port [get_full_name $ports]"
    }
    set driver [lindex $drivers 0]
    set slack [setup_slack $driver]
    set critical [expr {$slack < $setup_margin}]
    set cell [get_cells -of_objects $driver]
    set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
    if {[$master getType] eq "CORE"} {
        foreach candidate [eco_stronger_cells $master] {
            replace_cell $cell $candidate
            if {[eco_net_clean $net $margin] && (!$critical || [setup_slack $driver] >= $slack)} {
                puts $changes "replace_cell \[get_cells {[get_full_name $cell]}\] $candidate"
                return "sized [$master getName] to $candidate[expr {$critical ? [format { at setup slack %.3f ns, no worse} $slack] : {}}]"
            }
        }
        replace_cell $cell [$master getName]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {$critical && $loads > 2} {
        return [format "left: setup slack %.3f ns under the %.2f ns margin, and no size clears the net without losing slack" $slack $setup_margin]
    }
    return buffer
}

# Sizing loads the net ahead of each driver, so the checks are read again
# until nothing changes.
set before [signal_violations]
set done {}
set buffered {}
for {set round 1} {$round <= 4} {incr round} {
    set nets {}
    foreach item [signal_violations] {
        set name [lindex $item 2]
        set net [eco_net_of $name]
        dict set nets [get_full_name $net] $net
    }
    set worked 0
    foreach name [lsort [dict keys $nets]] {
        if {[dict exists $done $name]} continue
        set result [size_net [dict get $nets $name]]
        dict set done $name $result
        if {$result eq "buffer"} {
            dict set buffered $name [dict get $nets $name]
        } else {
            utl::info FLW 981 "$name: $result"
        }
        if {[string match sized* $result]} { incr worked }
    }
    if {!$worked} break
}

# SETUP
# Paths that still miss ECO_SETUP_TARGET at the slow corner get larger
# cells, or lose a buffer that only repeats the one ahead of it. The first
# thirty such paths are taken in order. On each, every driver's larger sizes
# are tried one at a time and the one that best raises the worst slack, or at
# equal worst slack the total negative slack, is kept. Where no size helps,
# each buffer driven by another buffer is taken out in turn, while the net
# that takes its loads keeps a fanout of 8, and kept on the same terms. The
# resizer estimates the joined net from placement, and a buffer that does
# not help is put back from the database's journal, after which the
# extraction is read again. In run 24 the path from v into a_minus of the
# profile generator went through six buffers in a row, two of them 30 um
# apart. repair_timing is not used here, since its resizing stopped the
# session in the global router's callback.
proc setup_state {} {
    list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]
}
proc setup_better {new old} {
    lassign $new worst total
    lassign $old old_worst old_total
    expr {$worst >= $old_worst - 0.0005 && ($worst > $old_worst + 0.0005 || $total > $old_total + 0.001)}
}
proc driver_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Drivers of the worst paths, listed ahead of any change, since a change
# leaves the paths stale.
proc setup_paths {} {
    set lists {}
    foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_TARGET) -sort_by_slack] {
        set names {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { lappend names [get_full_name $pin] }
        }
        lappend lists $names
    }
    return $lists
}

proc try_sizes {names now} {
    set best {}
    foreach name $names {
        set pin [get_pins $name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell [get_cells -of_objects $pin]
        foreach candidate [eco_stronger_cells $master] {
            replace_cell $cell $candidate
            set state [setup_state]
            if {[setup_better $state $now] && ($best eq {} || [setup_better $state [lindex $best 0]])} {
                set best [list $state [get_full_name $cell] $candidate]
            }
        }
        replace_cell $cell [$master getName]
    }
    return $best
}

proc bypass_candidates {names} {
    set found {}
    set previous NULL
    foreach name $names {
        set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
        if {[[$inst getMaster] getType] ne "CORE"} {
            set previous NULL
            continue
        }
        if {$previous ne "NULL" && [is_buffer $previous] && [is_buffer $inst] &&
            [eco_fanout [[driver_iterm $previous] getNet]] - 1 + [eco_fanout [[driver_iterm $inst] getNet]] <= 8} {
            lappend found [list [$inst getName] [get_cells -of_objects [get_pins $name]]]
        }
        set previous $inst
    }
    return $found
}

proc setup_resync {} {
    estimate_parasitics -placement
    eco_read_spef $::env(ECO_SPEF_DIR)/slow.spef $::env(ECO_CHANGES).spef
}

set setup_before [lindex [setup_state] 0]
set setup_changes 0
set bypassed 0
set tried {}
set block [ord::get_db_block]
while {[lindex [setup_state] 0] < $::env(ECO_SETUP_TARGET) && $setup_changes < 100} {
    set now [setup_state]
    set lists [setup_paths]
    set size {}
    foreach names $lists {
        set size [try_sizes $names $now]
        if {$size ne {}} break
    }
    set kept {}
    if {$size ne {} && [lindex $size 0 0] > [lindex $now 0] + 0.0005} {
        lassign $size state name candidate
        replace_cell [get_cells $name] $candidate
        puts $changes "replace_cell \[get_cells {$name}\] $candidate"
        set kept "size $name to $candidate"
    }
    # The resizer stops on EST-0104 after a resize since the extraction was
    # read, so the extraction is read again ahead of any removal.
    if {$kept eq {} && [dict size $tried] < 16} {
        setup_resync
        set now [setup_state]
        foreach names $lists {
            foreach candidate [bypass_candidates $names] {
                lassign $candidate name cell
                if {[dict exists $tried $name] || [dict size $tried] >= 16} continue
                dict set tried $name 1
                odb::dbDatabase_beginEco $block
                eco_remove_buffer $name $cell
                set state [setup_state]
                odb::dbDatabase_endEco $block
                if {[setup_better $state $now]} {
                    puts $changes [list eco_bypass $name]
                    set kept "remove $name"
                    incr bypassed
                    break
                }
                odb::dbDatabase_undoEco $block
                set ::eco_split [lrange $::eco_split 0 end-2]
                setup_resync
                utl::info FLW 989 [format "Setup: %s put back, worst %.3f ns, total %.3f ns." $name {*}[setup_state]]
            }
            if {$kept ne {}} break
        }
    }
    if {$kept eq {} && $size ne {}} {
        lassign $size state name candidate
        replace_cell [get_cells $name] $candidate
        puts $changes "replace_cell \[get_cells {$name}\] $candidate"
        set kept "size $name to $candidate"
    }
    if {$kept eq {}} break
    incr setup_changes
    utl::info FLW 989 [format "Setup: %s, worst %.3f ns, total %.3f ns." $kept {*}[setup_state]]
}
utl::info FLW 987 [format "Setup at slow: %.3f to %.3f ns, %d changes, %d of them buffers taken out." \
    $setup_before [lindex [setup_state] 0] $setup_changes $bypassed]

# CLOCK PINS FAR OUT ON A TRUNK
# The tree builder hangs a few registers straight on a trunk net. One far
# from the trunk's driver sees the trunk's slow edge: in run 14,
# u_field_corr xy_men[0] took 230 ps at typical against sign-off's 150 ps,
# 490 um from its driver. Such a register moves to the nearest leaf buffer
# on the same trunk, which gives it the latency of the registers around it.
# Slew is read here at the slow corner, where it is higher than at typical
# (265 ps against 230 for that pin), against the typical limit less the
# margin.
set clock_slew_limit [expr {0.150 * (1.0 - $margin)}]
set block [ord::get_db_block]
set clock_before 0
set clock_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set out NULL
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out [$other getNet] }
        }
        set clock_out [expr {$out ne "NULL" && [$out getSigType] eq "CLOCK"}]
        if {!$clock_out && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        } elseif {$clock_out} {
            foreach load [$out getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]} {
                    lappend leaves [list $inst $out]
                    break
                }
            }
        }
    }
    if {![llength $leaves]} continue
    foreach iterm $sinks {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            utl::error FLW 984 "Clock pin $name is not found by the timer."
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_slew_limit} continue
        incr clock_before
        lassign [$iterm getAvgXY] found x y
        set best {}
        # A leaf at the kit's fanout limit of 8 takes no more. The count is
        # read at each move: in run 24 two reset synchronizer flops went to
        # one leaf that had room for one.
        foreach leaf $leaves {
            lassign $leaf inst out
            if {[eco_fanout $out] >= 8} continue
            lassign [$inst getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $out] }
        }
        if {$best eq {}} {
            utl::warn FLW 985 "[get_full_name $pin]: clock slew [format %.0f [expr {$slew * 1000}]] ps at slow, no leaf on its trunk has room."
            continue
        }
        lassign $best distance out
        set command [list eco_move_sink [get_full_name $pin] [$out getName]]
        eval $command
        puts $changes $command
        incr clock_moved
        utl::info FLW 985 [format "%s: clock slew %.0f ps at slow, moved to %s, %.0f um away." \
            [get_full_name $pin] [expr {$slew * 1000}] [$out getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    }
}
utl::info FLW 986 "$clock_moved of $clock_before register clock pins over [format %.0f [expr {$clock_slew_limit * 1000}]] ps at slow moved from trunk nets to leaves."

# BUFFERS
# The estimator is brought back to the extraction on every net that no edit
# split or joined; those keep the placement estimate. Each buffer then goes beside its
# driver and drives the wire that the driver drove. Its size follows the
# extracted load, with half as much again in hand, because the moved net is
# estimated from placement and the estimate runs low (69 fF against 189 fF
# extracted on the xy_1 and xy_3 A_BIST_EN net).
estimate_parasitics -placement
eco_read_spef $::env(ECO_SPEF_DIR)/slow.spef $::env(ECO_CHANGES).spef
set buffers {sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4 sg13g2_buf_16 4.8} ;# max_capacitance, pF
foreach name [lsort [dict keys $buffered]] {
    set net [dict get $buffered $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set load 0.0
    foreach item [eco_check_report max_capacitance -net $net] {
        if {[lindex $item 0] eq [get_full_name $driver]} { set load [lindex $item 2] }
    }
    set chosen {}
    foreach {candidate limit} $buffers {
        if {1.5 * $load <= $limit * (1.0 - $margin)} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq {}} {
        utl::info FLW 981 "$name: left: [format %.3f $load] pF is beyond every buffer"
        continue
    }
    set location [buffer_location [sta::sta_to_db_pin $driver]]
    set command [list eco_insert $chosen [get_full_name $driver] {} $location buffer]
    eval $command
    puts $changes $command
    set slack [setup_slack $driver]
    set timed [expr {$slack < 1e29 ? [format "setup slack %.3f ns" $slack] : "no setup path"}]
    utl::info FLW 981 "$name: buffered with $chosen for [format %.3f $load] pF, $timed"
}
close $changes
file rename -force $::env(ECO_CHANGES).part $::env(ECO_CHANGES)

# RESULT
set after [signal_violations]
foreach kind {slew capacitance fanout} {
    utl::info FLW 982 [format "Slow corner, %s: %d to %d pins, the buffered nets estimated." \
        $kind [eco_count $before $kind signal] [eco_count $after $kind signal]]
}
foreach item $after {
    utl::warn FLW 983 "Left: [join $item]"
}
