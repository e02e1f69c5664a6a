# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree is built, so that port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIREO_SDC)
estimate_parasitics -placement
source $::env(VIREO_FLOW_DIR)/balance_groups.tcl
source $::env(VIREO_FLOW_DIR)/split_clock_nets.tcl
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_tns
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
source $::env(VIREO_FLOW_DIR)/remove_rebuffer_chains.tcl
check_placement -verbose
