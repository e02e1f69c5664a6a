source $::env(SCRIPTS_DIR)/util.tcl
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl

# SESSION
# One mode at the fast corner alone, because with several corners loaded a
# generated clock takes the slow corner's latency at the fast one too.
set mode $::env(ECO_MODE)
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
eco_replay $::env(ECO_REPLAY)
estimate_parasitics -placement
eco_read_spef $::env(ECO_SPEF_DIR)/fast.spef $::env(ECO_CHANGES).spef

set margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES).part w]
lassign [eco_slack min] before short
set short [dict keys $short]

# Registers are left to repair_timing, which fixes every endpoint under the
# margin.
set registers {}
foreach name $short {
    if {![llength [get_ports -quiet $name]]} { lappend registers $name }
}
if {[llength $registers]} {
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -hold -hold_margin $margin

    # REPLAY OF THE REPAIR
    # Resized cells become replace_cell and new buffers eco_insert, each
    # ahead of the loads it ends up driving, in the order that lets a later
    # buffer name an earlier one as its driver.
    set made {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $existing $name]} {
            lappend made [get_cells $name]
        } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
            puts $changes "replace_cell \[get_cells [list $name]\] [[$inst getMaster] getName]"
        }
    }
    if {[dict size $existing] + [llength $made] != [llength [$block getInsts]]} {
        utl::error FLW 990 "repair_timing removed cells, which this stage does not replay."
    }
    proc leaves {cell made} {
        set found {}
        set output [get_pins -of_objects $cell -filter "direction==output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set owner [get_cells -of_objects $load]
            if {$owner in $made} {
                lappend found {*}[leaves $owner $made]
            } else {
                lappend found [get_full_name $load]
            }
        }
        return $found
    }
    set pending $made
    while {[llength $pending]} {
        set next {}
        foreach cell $pending {
            set inputs [get_pins -of_objects $cell -filter "direction==input"]
            if {[llength $inputs] != 1} {
                utl::error FLW 991 "repair_timing made [get_full_name $cell] with [llength $inputs] inputs."
            }
            set net [get_nets -of_objects $inputs]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {![llength $driver]} {
                utl::error FLW 995 "repair_timing put [get_full_name $cell] on a net that no cell drives."
            }
            if {[llength $driver] && [get_cells -quiet -of_objects $driver] in $pending} {
                lappend next $cell
                continue
            }
            set box [[sta::sta_to_db_inst $cell] getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            puts $changes [list eco_insert [get_property $cell ref_name] [eco_driver_spec $driver] [leaves $cell $made] $location hold]
            lappend ::eco_made [get_full_name $cell]
            lappend ::eco_split [get_full_name $net]
            lappend ::eco_new_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
        }
        if {[llength $next] == [llength $pending]} {
            utl::error FLW 992 "Buffers from repair_timing drive each other in a loop."
        }
        set pending $next
    }

    # repair_timing estimates nets again beyond those it splits (write_buf[9]
    # of seg_queue gained 16 fF and 0.07 ns of hold in a trial), so the
    # extraction is read again before the endpoints are judged.
    estimate_parasitics -placement
    eco_read_spef $::env(ECO_SPEF_DIR)/fast.spef $::env(ECO_CHANGES).spef
}

# DELAY CELLS
# repair_timing leaves endpoints that it cannot fix (RSZ-0064), among them
# the head and laser outputs, which are timed against clocks generated on
# the ports themselves. A delay cell goes ahead of each endpoint still under
# the margin, or ahead of the pad that drives an output, until all keep it.
set delay_cells 0
for {set round 0} {$round < 8} {incr round} {
    lassign [eco_slack min $margin] worst ends
    set placed 0
    foreach name [lsort [dict keys $ends]] {
        if {$name ni $short} continue
        set slack [dict get $ends $name]
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set pad [get_cells -of_objects [get_pins -of_objects [eco_net_of $name] -filter "direction==output"]]
            set load [get_pins -of_objects $pad -filter "direction==input"]
        } else {
            set load [get_pins $name]
        }
        if {[llength $load] != 1} {
            utl::error FLW 993 "No single pin ahead of $name for a delay cell."
        }
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
        set deficit [expr {$margin - $slack}]
        set cell [expr {$deficit > 0.20 ? "sg13g2_dlygate4sd3_1" : $deficit > 0.10 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set command [list eco_insert $cell [eco_driver_spec $driver] [list [get_full_name $load]] \
            [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] hold]
        eval $command
        puts $changes $command
        incr delay_cells
        incr placed
    }
    if {!$placed} break
}
close $changes
file rename -force $::env(ECO_CHANGES).part $::env(ECO_CHANGES)

lassign [eco_slack min] after left
utl::info FLW 994 [format "%s at fast: hold %.3f to %.3f ns, %d endpoints under zero before and %d after, %d delay cells." \
    $mode $before $after [llength $short] [dict size $left] $delay_cells]
