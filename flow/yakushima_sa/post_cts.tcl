# Clock leaves: flops farther than 60 um from their leaf buffer move to a nearer leaf of their
# tree, or else get a buffer of their own
set ::clock_far_limit_um 60
source flow/yakushima_sa/port_clock.tcl
source flow/common/clock_leaves.tcl

# Clock balance and timing repair after the tree
source flow/yakushima_sa/balance_clock.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair
# Shift registers of the spine and the scan links take most of it, more than the resizer's default
# share of a fifth of the cells. With buffers alone, the 45 ps margin took 15,391 of them (T4 A),
# so the delay cells that the platform bars are allowed here, as in the partition.
#
# The partitions' clock-to-output arcs are derated early to 0.80 for this repair, against the SDC's
# 0.95. A timing view holds one value for each arc, from the partition's longest path at nominal
# delay: at FF its sum_out[14] reads 276 ps, where the partition's own shortest path, early
# derated, is 251 ps. In T8 flat timing then found the west sums' crossing 3.4 ps short of hold at
# FF, where the top had read +25.9 ps on the same path from the views. At 0.80 the top sees the
# outputs 41 ps earlier than at 0.95, which covers that 29 ps.
set partition_cells [get_cells -filter "ref_name == pe_partition" *]
set_timing_derate -early -cell_delay 0.80 $partition_cells
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 100
set_dont_use $delay_cells
set_timing_derate -early -cell_delay 0.95 $partition_cells
detailed_placement
check_placement -verbose
