# Wide clock leaves, split in two
# The tree builder groups a tree's flops into compact leaves only on a net of 200 sinks or more
# (CTS-0019 names the groups). Below that its H-tree stops at 15 sinks a region and leaves each
# region's flops on one buffer. With the clock plan, clk_ungated's tree has 160 flops, and in T21 its
# leaves drove 13 to 20 flops over regions of 42 x 23 um, with about 10 fF of wire: their farthest
# flops reached 59.2 ps of clock slew at TT (1.0: 43.5 ps, where the same flops sat on compact leaves
# of a 519-sink tree), and a resized leaf buffer brought that only to 52 ps, so the wire sets it.
# Two leaves of the output registers' tree drove flops up to 59 um away and reached 46 ps.
#
# A leaf buffer that drives at least split_flops flops, the farthest more than split_reach_um from
# it, gets a twin: a buffer of the same master on the same input net, at the middle of one half of
# the flops (split at the median along the wider side of their box), while the leaf moves to the
# middle of the other half. Both halves keep the leaf's depth in the tree, so the balance that
# follows sees each node as before. In T21, 16 leaves met the rule; all six leaves over 45 ps at TT
# were among them, and no leaf of fewer flops went over 45 ps.
set split_flops 10
set split_reach_um 25.0
#
# Far flops' buffers go up a level as well. clock_leaves.tcl hangs each on its leaf's net, so the
# leaf also drives a wire out to it: in T22 one 81 um away took u_act_network/load[2], 14 um from
# its leaf, to 48.9 ps of clock slew at TT, where that leaf's other flops stayed under 45 ps. Each
# such buffer is fed from its leaf's input net instead, which puts it at the leaf's depth.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set raised 0
foreach inst [$block getInsts] {
  if {![string match clock_far_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set leaf_net [$input getNet]
  if {$leaf_net eq "NULL"} continue
  set leaf NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent_net [[$leaf findITerm A] getNet]
  if {$parent_net eq "NULL" || [$parent_net getSigType] ne "CLOCK"} continue
  $input disconnect
  $input connect $parent_net
  incr raised
}
utl::info FLW 956 "Fed $raised far flops' clock buffers from their leaf's input net."
# The wire estimate must follow the new connections before insert_buffer runs (EST-0104).
if {$raised} {
  estimate_parasitics -placement
}

set reach_limit [expr {round($split_reach_um * $units)}]
set wide {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  if {[[$inst findITerm A] getNet] eq "NULL"} continue
  lassign [$inst getLocation] here_x here_y
  set flops {}
  set leaf 1
  set reach 0
  foreach sink [$net getITerms] {
    if {$sink eq $output} continue
    set sink_inst [$sink getInst]
    if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[$sink_inst getMaster] getName]]} {
      set box [$sink_inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend flops [list $x $y [$sink_inst getName]/CLK $sink_inst]
      set reach [expr {max($reach, abs($x - $here_x) + abs($y - $here_y))}]
    } elseif {![string match clkload* [$sink_inst getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf && [llength $flops] >= $split_flops && $reach > $reach_limit} {
    lappend wide [list $inst $flops]
  }
}

proc ::split_middle {members units} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]]
}

set twins 0
foreach entry $wide {
  lassign $entry inst flops
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $flops]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]
  # The twin: a buffer in front of the second half, then moved up beside the leaf on its input net.
  # insert_buffer numbers the names that it is given, so the twin is found as the driver of the
  # first moved flop's clock, and named again.
  set input_net [[$inst findITerm A] getNet]
  set name clock_twin_$twins
  set first_inst [lindex $moved 0 3]
  insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap flop $moved {lindex $flop 2}] \
    -location [::split_middle $moved $units] -buffer_name $name -net_name ${name}_net
  set twin NULL
  set twin_net [[$first_inst findITerm CLK] getNet]
  foreach iterm [$twin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set twin [$iterm getInst]
    }
  }
  if {$twin eq "NULL" || $twin eq $inst || [[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
    utl::error FLW 958 "Split leaves: no twin buffer of [$inst getName] after insert_buffer"
  }
  if {[$twin getName] ne $name} {
    $twin rename $name
  }
  if {[$twin_net getName] ne "${name}_net"} {
    $twin_net rename ${name}_net
  }
  $twin_net setSigType CLOCK
  set twin_input [$twin findITerm A]
  $twin_input disconnect
  $twin_input connect $input_net
  lassign [::split_middle $kept $units] x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  incr twins
}
utl::info FLW 957 [format "Split %d wide clock leaves in two (at least %d flops, reach over %.0f um)." \
  $twins $split_flops $split_reach_um]
if {$twins} {
  estimate_parasitics -placement
}
