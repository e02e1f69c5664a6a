source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# ROUTING OF THE EDITED NETS
# eco/place.tcl removed the wires of every net on a new, resized or moved
# cell and of every net that lost a load. The flow's routing layers and
# adjustments, which a new session lacks, are set first.
source $::env(VIREO_FLOW_DIR)/fastroute.tcl

# Thousands of edited nets sent the incremental router into maze passes that
# had not ended after 45 minutes, so the nets without wires are routed by a
# plain global route, whose congestion passes are bounded. Nets that keep
# their wires are left to the detailed router as they are.
global_route -congestion_iterations 30 -allow_congestion -verbose

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas and fill follow in a session of their own (eco/antennas.tcl):
# repair_antennas stopped this session with a segmentation fault in diode
# placement after the first detailed route of run 18.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 1002 "The router left violations in $drc_report."
}
write_db $::env(ECO_OUT)
