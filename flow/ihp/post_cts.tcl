# The SDC sets its port delays from the mean clock arrival at the registers,
# which exists only once the tree is built, so it is read again here and the
# timing repair that the stock step would have done before it runs after it.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BLOCK_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
