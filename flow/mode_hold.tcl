# MODE HOLD
# The flow repairs hold on its own SDC with both corners in one session, where
# generated clocks take the slow latency at the fast corner too. Here each
# sign-off mode is read alone, with one corner, and its hold is repaired.
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(VIREO_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set mode $::env(VIREO_MODE)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set before [sta::worst_slack_cmd min]
set before_setup [sta::worst_slack_cmd max]
repair_timing -hold -hold_margin 0.05

# FORWARDED-CLOCK OUTPUTS
# The head and laser pins are timed against clocks generated on the ports
# themselves, and repair_timing leaves their hold (RSZ-0064). Delay cells go
# ahead of each pad's core-side pin until its hold is met with the margin.
# Routed, these paths came out 0.30 ns faster than placement estimates them
# (run 11: +0.05 here, -0.245 ns at sign-off), so the margin covers that.
# Their setup at the slow corner had 2.1 ns to spare.
set output_hold_margin 0.40
if {$mode eq "func"} {
    set pins {}
    foreach name {head_frame head_data laser_fire laser_delay} {
        foreach pad [get_cells u_pad_${name}*] {
            lappend pins [get_pins -of_objects $pad -filter "lib_pin_name==c2p"]
        }
    }
    set delay_cells 0
    for {set round 0} {$round < 8} {incr round} {
        set short 0
        foreach pin $pins {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= $output_hold_margin} continue
            set cell [expr {$output_hold_margin - $slack > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name output_hold_$delay_cells -net_name output_hold_net_$delay_cells
            incr delay_cells
            incr short
        }
        if {!$short} break
        estimate_parasitics -placement
    }
    utl::info FLW 1031 "$delay_cells delay cells ahead of the head and laser pads."
}
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 1030 [format "Mode %s at %s: hold %.3f to %.3f ns, setup %.3f to %.3f ns." $mode $::env(VIREO_CORNER) \
    [expr {$before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {$before_setup * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
write_db $::env(ODB_OUT)
