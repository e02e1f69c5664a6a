# ELECTRICAL REPAIR AT GLOBAL ROUTE
# The last slew and capacitance repair ran at placement. The routes then
# add length that the placement estimate leaves out: on the global routes of
# commit 7b49ea5 about 80 pins broke Liberty's limits at the slow corner,
# most of them the SRAMs' A_BIST_DIN pins, whose BIST data nets reach every
# bit of a macro, and SRAM A_DOUT loads. The flow's own repair at this stage
# (SKIP_INCREMENTAL_REPAIR) also repairs timing and takes longer than the
# rest of the stage, so only repair_design runs here, on the global routes'
# parasitics, and the nets that it touches are routed again. It runs in a
# session of its own on the global route's database: as a hook at the end
# of that stage, repair_design stopped with EST-0104 (inconsistent
# parasitics state) after the stage's antenna repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
    utl::error FLW 1051 "5_1_grt.odb holds no global routes."
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The counts include the 17 output pads' outside pins, which carry the
# board's load and which sign-off holds to the pads' tables.
proc vireo_electrical_violations {} {
    return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance"
}

estimate_parasitics -global_routing
set before [vireo_electrical_violations]
global_route -start_incremental
# A fanout repair can leave its new buffer too small for the wire that it
# drives (a sg13g2_buf_1 on the z SRAMs' shared BIST address, 1.17 ns), so a
# second pass resizes what the first one inserted.
repair_design_helper
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
set after [vireo_electrical_violations]
utl::info FLW 1050 "Electrical repair at global route: $before violations before, $after after."
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
