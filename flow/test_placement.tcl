source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
source $::env(VIREO_CASE)/fault.tcl
source $::env(VIREO_FLOW_DIR)/check_placement.tcl
