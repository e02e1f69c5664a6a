# MODE TIMING AT ESTIMATED PARASITICS
# Worst setup and hold of one sign-off mode at one corner, for judging a
# database before routing. Global-route parasitics where the database holds
# guides, placement parasitics otherwise.
source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(VIREO_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set mode $::env(VIREO_MODE)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc
source $::env(VIREO_FLOW_DIR)/rc.tcl
if {[info exists ::env(GUIDES)]} {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 400 -sort_by_slack -slack_max 0.0]
    set ends {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        if {[dict exists $ends $pin]} continue
        dict set ends $pin [get_property $path slack]
    }
    set worst [sta::worst_slack_cmd $side]
    puts [format "%s %s %s: worst %.3f ns, %d endpoints under 0 (first 400 paths)" $mode $::env(VIREO_CORNER) \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}] [dict size $ends]]
    set shown 0
    dict for {pin slack} $ends {
        if {[incr shown] > 8} break
        puts [format "    %8.3f  %s" $slack $pin]
    }
}
