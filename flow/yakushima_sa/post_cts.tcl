# Clock balance and timing repair after the tree
source flow/yakushima_sa/balance_clock.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again before repair. The
# scan shift paths and the input ports take most of the hold buffers, more than the resizer's
# default share of a fifth of the cells.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose
