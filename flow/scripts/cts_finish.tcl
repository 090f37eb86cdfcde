# Clock tree completion

# Read the constraints again with the tree built, so port delays count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(TRG_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
