source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# The constraints are read as at sign-off, on the routed database with its
# tree, and written out with every Tcl loop and query resolved.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set mode $::env(VIREO_MODE)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/vireo_$mode.sdc
