# Timing repair after the clock tree
# Port budgets count from the tree's mean arrival (at_mean_arrival), so the SDC is read again now
# that the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
