# SCAN GROUPS AND CHAINS
# Runs after global placement, before the first repair. Every scan flop is
# given to one of four shift groups by the unit it belongs to, and each group
# is cut into two chains ordered by location:
#
#   chain 2k and 2k+1 belong to group k and shift on clk_gk,
#   chain i scans in from vec_data[i] and out through the test_mode mux
#   ahead of head_data[i] (i < 4) or laser_delay[i-4].
#
# Flops on clk_g0 to clk_g3 may move between groups: in func and capture all
# four gates are open, so their clock is the same clk. Flops behind the test
# clock muxes (vec_clk and spi_sclk domains) stay in group 0, and clk_half
# flops stay in group 3. The vector and SPI flops open the two group-0 chains,
# so that the only step between clock trees runs from the later tree (behind
# the mux) to the earlier one, which cannot break hold.
#
# The script stops the flow on any flop it cannot place in a chain.

source $::env(VIREO_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_fail {message} {
    utl::error FLW 950 "Scan: $message"
}

# Hierarchical names keep escaped separators in the database.
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $name} { return $candidate }
    }
    return NULL
}

proc inst_net {block inst_name pin} {
    set inst [find_inst $block $inst_name]
    if {$inst eq "NULL"} { scan_fail "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { scan_fail "$inst_name/$pin has no net" }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Walks back from a gate across buffers to the first gate that is not one.
proc first_gate {inst} {
    while {$inst ne "NULL" && [is_buffer $inst]} { set inst [net_driver [buffer_input $inst]] }
    if {$inst eq "NULL"} { scan_fail "a scan-out pad is driven by buffers alone" }
    return $inst
}

# Walks back from a net across buffers to the net they repeat.
proc source_net {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
        set net [buffer_input $driver]
        set driver [net_driver $net]
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over upright strips of the given width (dbu), from west
# to east. The scan-in pads are on the west edge and the scan-out pads on the
# east, so each chain ends on the east side of its region (run 07 ordered by
# rows and ended chains at the top of their regions).
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {$x / $strip}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# CLOCK NETS
set group_nets {}
foreach k {0 1 2 3} {
    lappend group_nets [inst_net $block u_core/u_clk_rst/u_gate_g$k/u_icg GCLK]
}
set half_net [inst_net $block u_core/u_clk_rst/u_gate_half/u_icg GCLK]
set vec_net [inst_net $block u_core/u_clk_rst/u_vec_clk_mux/u_mux X]
set spi_net [inst_net $block u_core/u_clk_rst/u_spi_clk_mux/u_mux X]
set scan_en_net [inst_net $block u_pad_scan_en p2c]

# FLOPS BY CLOCK
set movable {}
set vec_flops {}
set spi_flops {}
set half_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { lappend plain [$inst getName]; continue }
    if {![string match sg13g2_sdf* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { scan_fail "[$inst getName] has no clock" }
    if {$net in $group_nets} {
        lappend movable $inst
    } elseif {$net eq $vec_net} {
        lappend vec_flops $inst
    } elseif {$net eq $spi_net} {
        lappend spi_flops $inst
    } elseif {$net eq $half_net} {
        lappend half_flops $inst
    } else {
        scan_fail "[$inst getName] is clocked by [$net getName], which is no shift group's clock"
    }
}
utl::info FLW 951 "Scan: [llength $movable] flops on the group clocks, [llength $vec_flops] vec_clk,\
    [llength $spi_flops] spi_sclk, [llength $half_flops] clk_half; [llength $plain] plain flops: $plain"

# GROUPS BY DATA FLOW
# Paths inside one group share the clock path down to the group's root gate,
# which takes on-chip variation off them. Groups are therefore cut along the
# data flow, not by area: the movable flops are ordered by the blocks of
# scan_group_order and the order is cut at the quarters. A cut moves to a
# block boundary within scan_cut_tolerance flops of its quarter, and splits
# the block by location otherwise.
proc scan_block {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core/u_planner/g_cell\[([0-9]+)\]} $name -> cell]} { return u_planner/$cell }
    if {[regexp {^u_core/(u_[a-z_]+)/} $name -> unit]} { return $unit }
    if {[string match u_core/* $name]} { return u_core }
    return [$inst getName]
}

set total [expr {[llength $movable] + [llength $vec_flops] + [llength $spi_flops] + [llength $half_flops]}]
set blocks {}
foreach inst $movable {
    dict lappend blocks [scan_block $inst] $inst
}
dict for {name insts} $blocks {
    if {$name ni $scan_group_order} { scan_fail "[llength $insts] flops of $name have no place in scan_group_order" }
}

set position [expr {[llength $vec_flops] + [llength $spi_flops]}]
set ends {}
set order {}
foreach name $scan_group_order {
    if {![dict exists $blocks $name]} continue
    set by_y [lsort -integer -index 1 [lmap inst [dict get $blocks $name] {list $inst [lindex [location $inst] 1]}]]
    lappend order {*}[lmap item $by_y {lindex $item 0}]
    incr position [llength $by_y]
    lappend ends $position
}

set cuts {}
foreach k {1 2 3} {
    set quarter [expr {round($k * $total / 4.0)}]
    set cut $quarter
    set nearest [expr {$scan_cut_tolerance + 1}]
    foreach end $ends {
        if {abs($end - $quarter) < $nearest} {
            set nearest [expr {abs($end - $quarter)}]
            set cut $end
        }
    }
    lappend cuts $cut
}
set first [expr {[llength $vec_flops] + [llength $spi_flops]}]
set bounds [list $first {*}$cuts [expr {$total - [llength $half_flops]}]]
for {set k 0} {$k < 4} {incr k} {
    set from [expr {[lindex $bounds $k] - $first}]
    set to [expr {[lindex $bounds [expr {$k + 1}]] - $first - 1}]
    if {$to < $from - 1} { scan_fail "group $k has more fixed flops than its share" }
    set region$k [lrange $order $from $to]
}
utl::info FLW 954 "Scan: groups cut at flops $cuts of $total, blocks end at $ends."

# RECLOCKING
set moved 0
foreach k {0 1 2 3} {
    set net [lindex $group_nets $k]
    foreach inst [set region$k] {
        set clk [$inst findITerm CLK]
        if {[$clk getNet] ne $net} {
            $clk disconnect
            $clk connect $net
            incr moved
        }
    }
}
utl::info FLW 952 "Scan: $moved flops moved to another group's root gate."

# CHAINS
proc split_x {insts count} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]]
    return [list [lmap item [lrange $by_x 0 [expr {$count - 1}]] {lindex $item 0}] \
                 [lmap item [lrange $by_x $count end] {lindex $item 0}]]
}

set strip [expr {round(20.0 * $dbu)}]
proc is_first_stage {inst} {
    return [regexp {(u_core_reset|u_vec_reset|_sync)\\?/stage1} [$inst getName]]
}

set order0 [serpentine $region0 $strip]
set half0 [expr {[lindex $cuts 0] / 2}]
set take [expr {$half0 - [llength $vec_flops]}]
if {$take < 0} { scan_fail "the vec_clk flops exceed half of group 0" }
set chains [list \
    [concat [serpentine $vec_flops $strip] [lrange $order0 0 [expr {$take - 1}]]] \
    [concat [serpentine $spi_flops $strip] [lrange $order0 $take end]]]
foreach k {1 2 3} {
    set members [set region$k]
    if {$k == 3} { set members [concat $members $half_flops] }
    lassign [split_x $members [expr {[llength $members] / 2}]] west east
    lappend chains [serpentine $west $strip] [serpentine $east $strip]
}

# Scan ports: chain i enters at vec_data[i] and leaves through the output
# mux of head_data[i] or laser_delay[i-4], whose scan input is tied to the
# same vec_data net until here.
set lengths {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], written by flow/scan_stitch.tcl: chain, group, length, scan-in, scan-out, flops from scan-in to scan-out."
for {set i 0} {$i < 8} {incr i} {
    set chain [lindex $chains $i]
    # No chain ends on a synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    if {[is_first_stage [lindex $chain $last]]} {
        set swap [expr {$last - 1}]
        while {$swap >= 0 && [is_first_stage [lindex $chain $swap]]} { incr swap -1 }
        if {$swap < 0} { scan_fail "chain $i holds only first stages" }
        set item [lindex $chain $swap]
        lset chain $swap [lindex $chain $last]
        lset chain $last $item
    }

    set in_net [inst_net $block u_pad_vec_data_$i p2c]
    set out_pad [expr {$i < 4 ? "u_pad_head_data_$i" : "u_pad_laser_delay_[expr {$i - 4}]"}]
    set out_net [inst_net $block $out_pad c2p]
    # The output mux is the first gate behind the pad that is not a buffer,
    # and its scan input reaches in_net across buffers only.
    set mux [first_gate [net_driver $out_net]]
    set mux_pin NULL
    foreach input [$mux getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [source_net [$input getNet]] eq $in_net} {
            set mux_pin $input
        }
    }
    if {$mux_pin eq "NULL"} { scan_fail "no scan-out mux drives $out_pad from [$in_net getName]" }

    set previous $in_net
    foreach inst $chain {
        set si [$inst findITerm SCD]
        set se [$inst findITerm SCE]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        if {[$se getNet] ne "NULL"} { $se disconnect }
        $si connect $previous
        $se connect $scan_en_net
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} { scan_fail "[$inst getName] has no Q net" }
    }
    set old_net [$mux_pin getNet]
    $mux_pin disconnect
    $mux_pin connect $previous

    # Buffers that only repeated the scan input to the mux go.
    while {$old_net ne $in_net && ![has_loads $old_net]} {
        set driver [net_driver $old_net]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set next [buffer_input $driver]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
    }

    set group [expr {$i / 2}]
    lappend lengths [llength $chain]
    puts $report "chain $i group $group length [llength $chain] in vec_data\[$i\] out [string range $out_pad 6 end]"
    puts $report [join [lmap inst $chain {$inst getName}] "\n"]
}
close $report

# BALANCE
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double($total) / 8}]
utl::info FLW 953 "Scan: 8 chains of $lengths flops ($total in all)."
if {($longest - $mean) / $mean > 0.05 || ($mean - $shortest) / $mean > 0.05} {
    scan_fail "chains of $shortest to $longest flops are not within 5% of $mean"
}
