# ANTENNA MARGIN AT GLOBAL ROUTE
# The router's layer choice differs from global route's, and nets that global
# route left just under the ratio broke it after detailed routing: 11 nets in
# run 11, each costing another pass of the router (1 h 49 min in all). Nets
# within the margin of the ratio get their diodes now. The guides are written
# again, since the diodes' nets were rerouted.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas
write_guides $::env(RESULTS_DIR)/route.guide
