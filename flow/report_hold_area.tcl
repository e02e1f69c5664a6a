source $::env(VIREO_FLOW_DIR)/cell_classes.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 8.0}]

# HOLD CELLS
# Buffers that no rule sorts but that carry a tool's name are listed, so that
# a renamed hold buffer does not pass as netlist logic.
set hold_named 0
set delay_cells 0
set by_cell {}
set unsorted {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "netlist" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] &&
            [regexp {^([a-z][a-z_]*?)_?\d+$} [instance_base $inst] -> prefix] && ![string match u_* $prefix]} {
        dict incr unsorted $prefix
    }
    if {$class ne "hold"} continue
    set cell [[$inst getMaster] getName]
    if {[regexp {^hold\d+(_\d+)?$} [instance_base $inst]]} { incr hold_named }
    if {[string match sg13g2_dlygate* $cell]} { incr delay_cells }
    dict incr by_cell $cell
}

# AREA
set by_class [cell_area_by_class $block]
if {[dict exists $by_class other]} {
    utl::error FLW 964 "[lindex [dict get $by_class other] 0] instances have a LEF class that no rule sorts."
}
set cells 0.0
foreach class $counted_classes {
    if {[dict exists $by_class $class]} {
        set cells [expr {$cells + [lindex [dict get $by_class $class] 1]}]
    }
}
if {$cells <= 0.0} {
    utl::error FLW 965 "$::env(ODB) holds no standard cells."
}
lassign {0 0.0} hold_count hold_area
if {[dict exists $by_class hold]} {
    lassign [dict get $by_class hold] hold_count hold_area
}

foreach {cell count} [lsort -stride 2 $by_cell] {
    puts [format "%-24s %6d" $cell $count]
}
puts "hold cells: $hold_count ($hold_named named holdN, $delay_cells delay cells)"
if {[dict size $unsorted]} {
    puts "note: buffers with tool names left in the netlist class: $unsorted"
}
puts [format "standard-cell area %.1f um2 without filler and decap, hold area %.1f um2" \
    [expr {$cells / $dbu / $dbu}] [expr {$hold_area / $dbu / $dbu}]]
puts "Hold is repaired after the clock tree on the flow SDC and then in each sign-off mode,\
into one database, so this one figure stands for the func, shift, capture and mbist modes."

# VERDICT
set share [expr {100.0 * $hold_area / $cells}]
set message [format "%.2f%% of standard-cell area in hold cells, limit %.1f%%" $share $limit]
if {$share < $limit} {
    puts "PASS hold_area: $message"
} else {
    puts "FAIL hold_area: $message"
    exit 1
}
