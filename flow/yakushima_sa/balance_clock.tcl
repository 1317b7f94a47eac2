# Clock balance of the core clock after the tree is built, node by node of the trunk
# (clock_trunk.tcl; doc/specification.rst, "Clock plan")
#
# The tree builder builds a tree below each trunk node and leaves each node's branches where its own
# estimate puts them: a clock gate's branch comes later than the ungated flops by the gate and its
# own tree, and a partition's flops lie a partition insertion behind its pin. Each node is balanced
# here from the bottom up, and an early branch gets delay buffers in front of its root pin until its
# mean arrival reaches the latest branch of the same node:
#
#   1. each shift register's gates, below their clk_group_* buffer;
#   2. below clk_core: the gate groups, the single gates, clk_port and clk_ungated;
#   3. below clk: clk_core and each partition, a partition counted with its insertion from the view.
#
# So a delay that a whole node needs sits once, above everything that the node drives, and two
# neighbor stages of a shift register share all of it. Only the gate and its own tree are theirs.
#
# The arrival that is balanced is the sum of the late one at SS and the early one at FF. The top's
# buffers speed up more from SS to FF than the partition's tree, so a partition balanced at SS
# alone was clocked 57 ps late at FF, and every bit of the palette bus took hold buffers. The sum
# splits that difference between setup at SS and hold at FF.

source flow/common/clock_balance.tcl

foreach name {clk_core clk_ungated clk_port} {
  if {[get_cells -quiet $name] eq ""} {
    utl::error FLW 938 "Clock balance: no trunk buffer $name; clock_trunk.tcl must run before the tree"
  }
}

# 1. Each shift register's gates
set groups [balance_groups]

# 2. Below clk_core: the groups, the single gates and the ungated flops
lassign [clock_below [get_pins clk_core/A]] flops gates partitions
if {[llength $flops] || [llength $partitions]} {
  utl::error FLW 939 "Clock balance: clk_core drives [llength $flops] flops and [llength $partitions] partitions of its own"
}
# The input port registers end port_lead ahead of the others (SS plus FF): their hold against the
# register that the port budgets count from gets that much. At 30 ps (T19) the earliest port
# register stood 48.6 ps before the mean at SS, over the 44.45 ps of port skew that sign-off allows,
# so the lead is 15 ps.
set port_lead 15.0
set branches [trunk_branches $groups $gates clk_ungated]
lappend branches [list clk_port [get_pins clk_port/A] [flops_below [get_pins clk_port/A]] $port_lead]
balance_node clk_core $branches

# 3. Below clk: clk_core against the partitions
set partition_insertion [expr {[view_insertion $::env(PARTITION_SLOW_LIB)] + [view_insertion $::env(PARTITION_FAST_LIB)]}]
utl::info FLW 936 [format "Clock balance: partition insertion %.1f ps SS plus FF" $partition_insertion]
set branches [list [list clk_core [get_pins clk_core/A] [flops_below [get_pins clk_core/A]] 0.0]]
foreach partition [get_cells -filter "ref_name == pe_partition" *] {
  set pin [get_pins [get_full_name $partition]/clk]
  lappend branches [list [get_full_name $partition] $pin $pin $partition_insertion]
}
balance_node clk $branches

utl::info FLW 933 "Clock balance: $::balance_added buffers in all."
