# The flow's constraints and one exception on a flop that does not exist.
set ::env(VIREO_SDC) $::env(VIREO_CASE)/constraints.sdc
