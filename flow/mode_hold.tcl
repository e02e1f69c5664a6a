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
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 1030 [format "Mode %s at %s: hold %.3f to %.3f ns, setup %.3f to %.3f ns." $mode $::env(VIREO_CORNER) \
    [expr {$before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {$before_setup * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
write_db $::env(ODB_OUT)
