# AFTER GLOBAL PLACEMENT
# Capture flops go under their SRAM pins, scan groups and chains are made
# from the placed flops, then the placed netlist is checked before the first
# repair.
# The database before stitching is kept, so that the stitch can be rerun alone.
write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb
source $::env(VIREO_FLOW_DIR)/capture_flops.tcl
source $::env(VIREO_FLOW_DIR)/scan_stitch.tcl
source $::env(VIREO_FLOW_DIR)/check_placement.tcl
