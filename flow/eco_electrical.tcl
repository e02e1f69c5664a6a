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

# SIZING
# The driver of each net is sized up to the weakest cell that clears the
# net with the margin. Nets that no size clears, and nets driven by an SRAM,
# are left for a buffer. Nets whose setup slack is under the setup margin
# are not touched. Returns what was done, "buffer", or why nothing was.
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
    if {$slack < $setup_margin} {
        return [format "left: setup slack %.3f ns under the %.2f ns margin" $slack $setup_margin]
    }
    set cell [get_cells -of_objects $driver]
    set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
    if {[$master getType] eq "CORE"} {
        foreach candidate [eco_stronger_cells $master] {
            replace_cell $cell $candidate
            if {[eco_net_clean $net $margin]} {
                puts $changes "replace_cell {[get_full_name $cell]} $candidate"
                return "sized [$master getName] to $candidate"
            }
        }
        replace_cell $cell [$master getName]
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

# BUFFERS
# The estimator is brought back to the extraction, which still fits every
# net because sizing changed no connection. Each buffer then goes beside its
# driver and drives the wire that the driver drove. Its size follows the
# extracted load, with half as much again in hand, because the moved net is
# estimated from placement and the estimate runs low (69 fF against 189 fF
# extracted on the xy_1 and xy_3 A_BIST_EN net).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF_DIR)/slow.spef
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
