# ANTENNAS AFTER DETAILED ROUTING
# The flow's own repair after detailed routing names no net. This one writes
# the nets, layers and gate pins that break the ratio before each round, so
# that their cause can be fixed ahead of routing: in run 14 a 30% margin at
# global route found none of the 15 nets that detailed routing then broke.
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_round$round.log -verbose]} {
    if {$round == $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        utl::error FLW 1060 "Antenna violations remain after $round rounds of repair."
    }
    repair_antennas
    detailed_route {*}$::all_args
    incr round
}
utl::info FLW 1061 "Antenna repair after detailed routing: $round rounds."
