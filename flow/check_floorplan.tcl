source $::env(VIREO_FLOORPLAN)

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc verdict {check ok message} {
    upvar failures failures
    if {$ok} {
        puts "PASS $check: $message"
    } else {
        puts "FAIL $check: $message"
        lappend failures $check
    }
}

proc microns {value} {
    upvar dbu dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc corner_box {corner dx dy width height} {
    upvar core core
    set x1 [expr {[string match *w $corner] ? [$core xMin] + $dx : [$core xMax] - $dx - $width}]
    set y1 [expr {[string match s* $corner] ? [$core yMin] + $dy : [$core yMax] - $dy - $height}]
    list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]
}

# KEEP-OUT BOX
lassign $keepout_size keepout_width keepout_height
set keepout [corner_box $keepout_corner 0 0 [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]]
lassign $keepout kx1 ky1 kx2 ky2
set keepout_area [expr {double($kx2 - $kx1) * ($ky2 - $ky1)}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
# The tree, hold and repair cells and the antenna diodes come after
# placement (3.3 points in run 14), so a placed database is held only below
# the band's top, and the routed one to the whole band (make utilization).
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
verdict utilization [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
    [format "%.1f%% (cells %.3f mm2, SRAMs %.3f mm2, core less keep-out %.3f mm2), at most %.1f + %.1f before the tree" \
        $utilization [expr {$cell_area / 1e6 / $dbu / $dbu}] [expr {$macro_area / 1e6 / $dbu / $dbu}] \
        [expr {($core_area - $keepout_area) / 1e6 / $dbu / $dbu}] $target_utilization $utilization_tolerance]

# KEEP-OUT CONTENTS
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend inside [$inst getName]
    }
}
verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend rows [$row getName]
    }
}
verdict keepout_rows [expr {![llength $rows]}] "[llength $rows] rows reach into the keep-out [lrange $rows 0 4]"

set low_layers $keepout_layers
set shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set via [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $low_layers} { incr shapes; break }
            }
        }
    }
}
verdict keepout_shapes [expr {!$shapes}] "$shapes supply shapes on [join $low_layers {, }] in the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing [lmap layer $low_layers { expr {$layer in $blocked ? [continue] : $layer} }]
verdict keepout_routing [expr {![llength $missing]}] "routing blockages cover the keep-out except on {$missing}"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2 && ![$blockage isSoft]} {
        set placement_blocked 1
    }
}
verdict keepout_placement $placement_blocked "a hard placement blockage covers the keep-out at ([microns $kx1], [microns $ky1]) to ([microns $kx2], [microns $ky2])"

# PAD SIDES
proc pad_side {inst} {
    upvar die die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best {}
    foreach {side distance} $distances {
        if {$best eq {} || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

set wrong {}
set counted 0
set expected_side {}
foreach {side ports} $pad_sides {
    foreach port $ports {
        dict set expected_side $port $side
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pad_* $name] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([a-z]+)_\d+$} $name -> kind side]} {
        set want $side
    } else {
        regsub {^u_pad_} $name {} port
        regsub {_\d+$} $port {} bus
        if {[dict exists $expected_side $port]} {
            set want [dict get $expected_side $port]
        } elseif {[dict exists $expected_side $bus]} {
            set want [dict get $expected_side $bus]
        } else {
            set want none
        }
    }
    set got [pad_side $inst]
    incr counted
    dict incr per_side $got
    if {$got ne $want || ![$inst isFixed]} {
        lappend wrong "$name ($got, wanted $want)"
    }
}
verdict pad_sides [expr {![llength $wrong] && $counted}] "$counted pads, [join [lmap {side count} $per_side {list $side $count}] {, }], misplaced: [lrange $wrong 0 5]"

# MACROS
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [string map {\\ {}} [$inst getName]] $inst
    }
}

set placed {}
foreach {name corner dx dy orient} $macro_places {
    if {![dict exists $srams $name]} {
        verdict macro_place 0 "$name is missing"
        continue
    }
    set inst [dict get $srams $name]
    set box [$inst getBBox]
    set actual [$inst getOrient]
    verdict macro_orientation [expr {$orient in {R0 MX MY R180} && $actual eq $orient}] "$name is $actual, planned $orient"
    set want [corner_box $corner [expr {round($dx * $dbu)}] [expr {round($dy * $dbu)}] [$box getDX] [$box getDY]]
    set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    verdict macro_place [expr {$want eq $have && [$inst isFixed]}] "$name at ([microns [$box xMin]], [microns [$box yMin]])"
    dict set placed $name $inst
}
verdict macro_count [expr {[dict size $srams] == [dict size $placed]}] "[dict size $placed] of [dict size $srams] SRAMs in the floorplan settings"

# Pin edge of each SRAM, from its signal pins as placed.
set pin_sides {}
dict for {name inst} $placed {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pins [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
    }
    set xs [lsort -integer [concat [lmap {a b c d} $pins {set a}] [lmap {a b c d} $pins {set c}]]]
    set ys [lsort -integer [concat [lmap {a b c d} $pins {set b}] [lmap {a b c d} $pins {set d}]]]
    set side unknown
    set near [expr {round(1.0 * $dbu)}]
    if {[lindex $ys end] - [$box yMin] <= $near} { set side south }
    if {[$box yMax] - [lindex $ys 0] <= $near} { set side north }
    if {[lindex $xs end] - [$box xMin] <= $near} { set side west }
    if {[$box xMax] - [lindex $xs 0] <= $near} { set side east }
    dict set pin_sides $name $side
}

# Halos: narrow on the pin edge, wide elsewhere.
set halos {}
dict for {name inst} $placed {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict macro_halo 0 "$name has no halo"
        continue
    }
    set want {}
    foreach side {west south east north} {
        lappend want [expr {round(([dict get $pin_sides $name] eq $side ? $halo_pin : $halo_side) * $dbu)}]
    }
    # The database keeps the halo in the macro's own frame.
    set have [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    switch [$inst getOrient] {
        MX   { set have [lmap index {0 3 2 1} {lindex $have $index}] }
        MY   { set have [lmap index {2 1 0 3} {lindex $have $index}] }
        R180 { set have [lmap index {2 3 0 1} {lindex $have $index}] }
    }
    dict set halos $name $have
    verdict macro_halo [expr {$want eq $have}] "$name halo [lmap value $have {microns $value}] (west south east north), pins [dict get $pin_sides $name]"
}

# Facing edges and channels. Looking out from its pin edge, an SRAM sees
# either another SRAM whose pins face back across exactly one channel, or
# open core for at least a channel.
set opposite {north south south north east west west east}
set channel [expr {round($bank_channel * $dbu)}]
dict for {name inst} $placed {
    set side [dict get $pin_sides $name]
    set box [$inst getBBox]
    set nearest {}
    dict for {other other_inst} $placed {
        if {$other eq $name} continue
        set ob [$other_inst getBBox]
        switch $side {
            north { set gap [expr {[$ob yMin] - [$box yMax]}]; set span [expr {[$ob xMin] < [$box xMax] && [$box xMin] < [$ob xMax]}] }
            south { set gap [expr {[$box yMin] - [$ob yMax]}]; set span [expr {[$ob xMin] < [$box xMax] && [$box xMin] < [$ob xMax]}] }
            east  { set gap [expr {[$ob xMin] - [$box xMax]}]; set span [expr {[$ob yMin] < [$box yMax] && [$box yMin] < [$ob yMax]}] }
            west  { set gap [expr {[$box xMin] - [$ob xMax]}]; set span [expr {[$ob yMin] < [$box yMax] && [$box yMin] < [$ob yMax]}] }
            default { set gap -1; set span 0 }
        }
        if {$span && $gap >= 0 && ($nearest eq {} || $gap < [lindex $nearest 1])} {
            set nearest [list $other $gap]
        }
    }
    switch $side {
        north { set room [expr {[$core yMax] - [$box yMax]}] }
        south { set room [expr {[$box yMin] - [$core yMin]}] }
        east  { set room [expr {[$core xMax] - [$box xMax]}] }
        west  { set room [expr {[$box xMin] - [$core xMin]}] }
        default { set room 0 }
    }
    if {$nearest ne {} && [lindex $nearest 1] < $room} {
        lassign $nearest other gap
        set faces [expr {[dict get $pin_sides $other] eq [dict get $opposite $side]}]
        verdict macro_channel [expr {$faces && $gap == $channel}] \
            "$name pins $side face $other ([dict get $pin_sides $other]) across [microns $gap] um"
    } else {
        verdict macro_channel [expr {$room >= $channel}] "$name pins $side face open core for [microns $room] um"
    }
}

# Channels open to the west: no SRAM between a channel and the core's west edge.
dict for {name inst} $placed {
    if {[dict get $pin_sides $name] ne "north"} continue
    set box [$inst getBBox]
    set strip [list [$core xMin] [$box yMax] [$box xMin] [expr {[$box yMax] + $channel}]]
    set blocking {}
    dict for {other other_inst} $placed {
        set ob [$other_inst getBBox]
        if {[overlaps $strip [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]]} {
            lappend blocking $other
        }
    }
    verdict channel_open [expr {![llength $blocking]}] "west of the channel above $name: [expr {[llength $blocking] ? $blocking : {open}}]"
}

# Spacing between any two SRAMs is at least the wider of their facing halos.
set names [dict keys $placed]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set a [dict get $placed [lindex $names $i]]
        set b [dict get $placed [lindex $names $j]]
        set ab [$a getBBox]
        set bb [$b getBBox]
        lassign [dict get $halos [lindex $names $i]] aw as ae an
        lassign [dict get $halos [lindex $names $j]] bw bs be bn
        set apart [expr {
            [$bb xMin] >= [$ab xMax] + max($ae, $bw) ||
            [$ab xMin] >= [$bb xMax] + max($be, $aw) ||
            [$bb yMin] >= [$ab yMax] + max($an, $bs) ||
            [$ab yMin] >= [$bb yMax] + max($bn, $as)}]
        if {!$apart} {
            verdict macro_spacing 0 "[lindex $names $i] and [lindex $names $j] sit inside each other's halo"
        }
    }
}
verdict macro_spacing 1 "[llength $names] SRAMs checked pairwise"

# SCAN CHAINS
# Chains are traced from each scan-in pad through the scan data pins, across
# any buffers the repairs put in, to the scan-out mux ahead of the listed pad.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc is_clock_repeater {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]
}

proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend sinks $iterm
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $sinks
}

proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return none }
        set name [string map {\\ {}} [$driver getName]]
        if {[regexp {u_clk_rst/u_gate_g([0-3])/u_icg$} $name -> group]} { return $group }
        if {[string match *u_clk_rst/u_gate_half/u_icg $name]} { return 3 }
        if {[regexp {u_clk_rst/u_(vec|spi)_clk_mux/u_mux$} $name]} { return 0 }
        if {![is_clock_repeater $driver]} { return none }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return none
}

set chained {}
set lengths {}
for {set i 0} {$i < [llength $scan_outputs]} {incr i} {
    set out_net [[[$block findInst u_pad_[lindex $scan_outputs $i]] findITerm c2p] getNet]
    set out_driver NULL
    while {1} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
        }
        if {$out_driver eq "NULL" || ![is_buffer $out_driver]} break
        foreach iterm [$out_driver getITerms] {
            if {[$iterm isInputSignal]} { set out_net [$iterm getNet] }
        }
    }
    set net [[[$block findInst u_pad_vec_data_$i] findITerm p2c] getNet]
    set flops {}
    set problem ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] > 1} { set problem "[$net getName] feeds [llength $sinks] scan inputs"; break }
        if {![llength $sinks]} break
        set flop [[lindex $sinks 0] getInst]
        if {$flop in $flops} { set problem "a loop at [$flop getName]"; break }
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    set reaches 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $out_driver} { set reaches 1 }
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    if {$problem eq "" && !$reaches} { set problem "the last flop does not drive the scan-out mux" }
    set group [expr {$i / 2}]
    set strays {}
    foreach flop $flops {
        if {[clock_group $flop] != $group} { lappend strays [$flop getName] }
    }
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    verdict scan_chain [expr {$problem eq "" && [llength $flops]}] \
        "chain $i from vec_data\[$i\] to [lindex $scan_outputs $i]: [llength $flops] flops [expr {$problem eq "" ? "" : "($problem)"}]"
    verdict scan_group [expr {![llength $strays]}] "chain $i: [llength $strays] flops outside group $group [lrange $strays 0 4]"
    verdict scan_end [expr {![regexp {(reset|sync)\\?/stage1} $last]}] "chain $i ends on $last"
    lappend lengths [llength $flops]
    lappend chained {*}$flops
}

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
verdict scan_balance [expr {$spread <= $scan_balance}] \
    [format "chains of %s flops, %.1f%% from the mean at most, allowed %.1f%%" $lengths [expr {100 * $spread}] [expr {100 * $scan_balance}]]

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
}
verdict scan_complete [expr {$scan_flops == [llength [lsort -unique $chained]]}] \
    "[llength [lsort -unique $chained]] of $scan_flops scan flops on the chains"
verdict plain_flops [expr {[llength $plain] == $plain_flops}] "[llength $plain] plain flops, planned $plain_flops: $plain"

# RAIL VIAS
# Every row's rails reach the straps through vias at least every
# rail_via_gap. Rows beside the flipped SRAMs had none within 40 um of the
# pin edge in run 07, which set the worst IR drop.
set via_xs {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
            if {[$bottom getName] ne "Metal1"} continue
            dict lappend via_xs [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set worst_gap 0
set worst_rail "none"
set rails 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        set xs {}
        if {[dict exists $via_xs $y]} {
            set xs [lmap x [dict get $via_xs $y] { expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]} }]
        }
        set edges [lsort -integer [concat [$box xMin] $xs [$box xMax]]]
        foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
            if {$b - $a > $worst_gap} {
                set worst_gap [expr {$b - $a}]
                set worst_rail "[$row getName] at y [microns $y] from x [microns $a] to [microns $b]"
            }
        }
        incr rails
    }
}
verdict rail_vias [expr {$rails && $worst_gap <= round($rail_via_gap * $dbu)}] \
    "$rails rails, longest stretch without a via [microns $worst_gap] um (at most $rail_via_gap): $worst_rail"

# ROUTING LAYERS
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
verdict max_routing_layer [expr {$max_layer eq $max_routing_layer}] "MAX_ROUTING_LAYER is $max_layer, planned $max_routing_layer"

if {[llength $failures]} {
    puts "Floorplan check failed: [lsort -unique $failures]"
    exit 1
}
puts "Floorplan check passed."
