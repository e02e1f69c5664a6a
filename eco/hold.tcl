source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl

# HOLD MARGIN OF THE ROUTED EDIT
# The closing ECO repairs hold endpoints under zero only. Release 1.0 left
# endpoints a few ps above zero at the fast corner (+0.006 ns from vec_data
# into the vector FIFO), and rerouting around the edit moves such an
# endpoint by about a ps either way (run 21: +0.0054 ns on the same path,
# which the change does not touch). Here every register or macro endpoint
# from zero to ECO11_HOLD_TARGET at the fast corner gets the smallest delay
# cell ahead of its pin (about 0.3 ns at the slow corner), unless its setup
# slack at the slow corner in any mode is under ECO11_HOLD_GUARD. Endpoints
# under zero are left to the closing ECO, which repairs them. Each session loads one corner and one mode, as the
# closing ECO does, on an extraction of the routed edit (flow/eco_extract.tcl).
#   ECO11_HOLD_STEP guard: the slow corner; the endpoints under the guard are
#     written to ECO11_HOLD_GUARD_FILE.
#   ECO11_HOLD_STEP hold: the fast corner; the changes of the earlier modes
#     (ECO_REPLAY) come first, and the delay cells of this mode are written
#     to ECO_CHANGES as commands that eco/antennas.tcl replays.
set step $::env(ECO11_HOLD_STEP)
set mode $::env(ECO_MODE)
if {$step eq "guard"} {
    set ::env(CORNERS) slow
} elseif {$step eq "hold"} {
    set ::env(CORNERS) fast
} else {
    utl::error FLW 1130 "ECO11_HOLD_STEP is '$step', not guard or hold."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $::env(ECO_SPEF_DIR)/$::env(CORNERS).spef
if {![file exists $spef]} {
    utl::error FLW 1131 "$spef is missing."
}

if {$step eq "guard"} {
    estimate_parasitics -placement
    eco_read_spef $spef $::env(ECO11_HOLD_GUARD_FILE).spef
    lassign [eco_slack max $::env(ECO11_HOLD_GUARD)] worst ends
    set stream [open $::env(ECO11_HOLD_GUARD_FILE) w]
    foreach name [lsort [dict keys $ends]] {
        puts $stream [list $name [dict get $ends $name]]
    }
    close $stream
    utl::info FLW 1132 [format "%s, slow: worst setup slack %.3f ns, %d endpoints under %.3f ns kept free of delay cells." \
        $mode $worst [dict size $ends] $::env(ECO11_HOLD_GUARD)]
    exit
}

# Endpoints that a delay cell must not slow, from the guard sessions of
# every mode.
set guarded {}
foreach file $::env(ECO11_HOLD_GUARD_FILES) {
    if {![file exists $file]} {
        utl::error FLW 1133 "Guard list $file is missing."
    }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            utl::error FLW 1138 "$file: unparsed line '$line'."
        }
        lassign $line name slack
        if {![dict exists $guarded $name] || $slack < [dict get $guarded $name]} {
            dict set guarded $name $slack
        }
    }
    close $stream
}

set target $::env(ECO11_HOLD_TARGET)
set changes [open $::env(ECO_CHANGES).part w]
if {[info exists ::env(ECO_REPLAY)]} {
    eco_replay $::env(ECO_REPLAY)
}
estimate_parasitics -placement
eco_read_spef $spef $::env(ECO_CHANGES).spef
lassign [eco_slack min $target] before short
set skipped_ports {}
set skipped_guard {}
set under_zero {}
set candidates {}
foreach name [lsort [dict keys $short]] {
    if {[dict get $short $name] < 0} {
        lappend under_zero $name
    } elseif {[llength [get_ports -quiet $name]]} {
        lappend skipped_ports $name
    } elseif {[dict exists $guarded $name]} {
        lappend skipped_guard $name
    } else {
        lappend candidates $name
    }
}

set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
    lassign [eco_slack min $target] worst ends
    set placed 0
    foreach name $candidates {
        if {![dict exists $ends $name]} continue
        set slack [dict get $ends $name]
        set load [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
        if {[llength $driver] != 1} {
            utl::error FLW 1134 "No single driver ahead of $name for a delay cell."
        }
        set cell sg13g2_dlygate4sd1_1
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        if {!$found} {
            utl::error FLW 1135 "Pin $name has no position."
        }
        set dbu [$block getDbUnitsPerMicron]
        set command [list eco_insert $cell [eco_driver_spec $driver] [list $name] \
            [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] hold_margin]
        eval $command
        puts $changes $command
        incr delay_cells
        incr placed
    }
    if {!$placed} break
    estimate_parasitics -placement
    eco_read_spef $spef $::env(ECO_CHANGES).spef
}
close $changes
file rename -force $::env(ECO_CHANGES).part $::env(ECO_CHANGES)

lassign [eco_slack min $target] after left
set still {}
foreach name $candidates {
    if {[dict exists $left $name]} { lappend still $name }
}
utl::info FLW 1136 [format "%s, fast: worst hold slack %.4f ns before, %.4f after; %d endpoints under %.3f ns, %d delay cells; left under it: %d under zero, %d guarded, %d ports, %d others." \
    $mode $before $after [dict size $short] $target $delay_cells [llength $under_zero] [llength $skipped_guard] [llength $skipped_ports] [llength $still]]
foreach name [concat $under_zero $skipped_guard $skipped_ports $still] {
    if {[dict exists $left $name]} {
        set setup [expr {[dict exists $guarded $name] ? [format "%.3f ns" [dict get $guarded $name]] : "-"}]
        utl::info FLW 1137 [format "left: %s hold %.4f ns, setup %s" $name [dict get $left $name] $setup]
    }
}
