# ELECTRICAL REPAIR AT GLOBAL ROUTE
# The last slew and capacitance repair ran at placement. The routes then
# add length that the placement estimate leaves out: on the global routes of
# commit 7b49ea5 about 80 pins broke Liberty's limits at the slow corner,
# most of them the SRAMs' A_BIST_DIN pins, whose BIST data nets reach every
# bit of a macro, and SRAM A_DOUT loads. The flow's own repair at this stage
# (SKIP_INCREMENTAL_REPAIR) also repairs timing and takes longer than the
# rest of the stage, so only repair_design runs here, on the global routes'
# parasitics, and the nets that it touches are routed again.
# The counts include the 17 output pads' outside pins, which carry the
# board's load and which sign-off holds to the pads' tables.
proc vireo_electrical_violations {} {
    return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance"
}

# The order is the flow's own for its repair at this stage: incremental
# routing starts after repair_design, which stopped with EST-0104 when it
# ran inside an incremental session after the stage's antenna repair.
estimate_parasitics -global_routing
set before [vireo_electrical_violations]
# A fanout repair can leave its new buffer too small for the wire that it
# drives (a sg13g2_buf_1 on the z SRAMs' shared BIST address, 1.17 ns), so a
# second pass resizes what the first one inserted.
repair_design_helper
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
set after [vireo_electrical_violations]
utl::info FLW 1050 "Electrical repair at global route: $before violations before, $after after."
write_guides $::env(RESULTS_DIR)/route.guide
