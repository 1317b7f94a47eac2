# Clock wire estimate
# The platform estimates clock wires at the signal average of 51 ohm/um, while the tree is routed
# on M5 at 19, so the tree's latency estimate and its balance against the partitions take M5.
set_wire_rc -clock -layer M5

# The trunk of the clock plan: partitions, gate groups and ungated flops below their own nodes
source flow/yakushima_sa/clock_trunk.tcl
