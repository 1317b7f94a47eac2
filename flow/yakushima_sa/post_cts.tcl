# Clock leaves: flops farther than 60 um from their leaf buffer move to a nearer leaf of their
# tree, or else get a buffer of their own; wide leaves get a twin (split_leaves.tcl)
set ::clock_far_limit_um 60
source flow/yakushima_sa/port_clock.tcl
source flow/common/clock_leaves.tcl
source flow/yakushima_sa/split_leaves.tcl

# Clock balance and timing repair after the tree
source flow/yakushima_sa/balance_clock.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair
# Most hold cells in T12 came from the margin rather than from the paths: at FF, without their hold
# cells, the median scan link, shift stage and partition input would have met hold by 6 to 14 ps.
# The margin is now the shift that T12's routed extraction showed against the estimates, and the
# global-route repair and the routed ECO take the rest. The delay cells that the platform bars are
# allowed here, as in the partition, because one of them replaces two or three buffers.
#
# The partitions' views carry a second clock-to-output arc from their shortest paths, so hold is
# repaired on what the partitions really give, with no derate of their own.
# Two classes get more, as hold uncertainty on their capture clock pins, which the flow's SDC keeps
# through the global-route repair (sign-off reads its own SDC). A partition's input checks in its
# view are nominal, while flat timing derates the partition's own capture tree late by 5%, about
# 9 ps of its 185 ps at FF: T13 missed the weight buses by 2.7 ps flat at FF. The port registers
# are judged flat against a reference register inside a partition, with no clock path in common:
# T13's inputs read 16 ps worse at SS flat than at the top, and missed by 8.0 ps.
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == pe_partition" *] -filter "name == clk"]
set core_inputs [get_ports {act_valid act_data* idx_valid idx_data* pal_valid pal_data* out_credit}]
set port_registers {}
foreach path [find_timing_paths -from $core_inputs -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
  set register [get_cells -of_objects [get_property $path endpoint]]
  lappend port_registers {*}[get_pins -quiet -of_objects $register -filter "name == CLK"]
}
set port_registers [lsort -unique $port_registers]
#
# With the trunk of the clock plan, the classes' needs after the tree fell (T15 at FF: median need
# of the skew stages -12.7 ps against -1.0, partition inputs -17.7 against -6.1), and the cells were
# bought by the margin: scan links, skew stages and others met hold bare by a median of 13 to 18 ps,
# under the 20 ps margin. Their shift from the tree's estimate to the routed extraction was -4.6,
# -6.6 and -11.4 ps (5th percentile, T14), so the margin for all is now 12 ps. The weight staging
# shifted by -16.0 ps (T14) and keeps 20 ps (+8 on its capture registers); the partition inputs keep
# 30 ps and the port registers 45 ps, as in T14.
set staging_registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_weight_staging/*] \
  -filter "lib_pin_name == CLK"]
set_clock_uncertainty -hold 16 $staging_registers
set_clock_uncertainty -hold 26 $partition_clocks
set_clock_uncertainty -hold 41 $port_registers
utl::info FLW 936 "Hold margin: [llength $partition_clocks] partition clocks at 26 ps, [llength $port_registers] port registers at 41 ps, [llength $staging_registers] staging registers at 16 ps of uncertainty"

set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 100
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
