# Far flops of a clock leaf, moved to the nearest leaf of the same tree
# The tree builder's clusters at the top can take a flop far from its leaf: along the south edge a
# leaf of the output registers' tree at x 228 um drove a register at x 299 (T8). clock_leaves.tcl
# then gives such flops a BUFx4 of their own behind the leaf, and that stage put four output
# registers 58 to 67 ps after the port registers' mean arrival at SS, against a port skew limit
# of 44.45 ps. Here, before clock_leaves.tcl, a flop farther than the level's limit from its leaf
# moves to the nearest leaf of the same tree (the tree builder names a tree's leaves
# clkbuf_leaf_<n>_<net>) that stands within the limit. Only flops that no such leaf reaches keep
# the far buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {round($::clock_far_limit_um * $units)}]

proc ::clock_leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves by tree: buffers named by the tree builder whose loads are all flop clock pins
array unset clock_trees
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lappend clock_trees($tree) $inst
}
set moved 0
foreach tree [array names clock_trees] {
  set leaves $clock_trees($tree)
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [::clock_leaf_centre $leaf] leaf_x leaf_y
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || [$sink getMTerm] eq "NULL" || [[$sink getMTerm] getName] ne "CLK"} continue
      lassign [::clock_leaf_centre [$sink getInst]] x y
      set here [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$here <= $limit} continue
      set best NULL
      set best_distance $limit
      foreach other $leaves {
        if {$other eq $leaf} continue
        lassign [::clock_leaf_centre $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} continue
      $sink disconnect
      $sink connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
utl::info FLW 982 "Moved $moved far flops to the nearest leaf of their clock tree."

# Flops on a branch net of the tree
# The tree builder can hang a flop on a net that also drives its next level of buffers (clkbuf_*).
# That net is long and loaded, and in T19 a port register on such a net of clk_port's tree reached
# 121.7 ps of clock slew at TT against 60. Each such flop gets a BUFx4 of its own beside it, which
# also stands for the leaf buffer that its neighbors pass through. The wire repeaters that the tree
# builder puts on long leaf nets don't count: with them, 631 flops took a buffer in a first try.
estimate_parasitics -placement
set branch_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set flops {}
  set buffers 0
  foreach sink [$net getITerms] {
    if {$sink eq $output || [$sink getMTerm] eq "NULL"} continue
    set sink_master [[[$sink getInst] getMaster] getName]
    if {[string match BUF* $sink_master] && [string match clkbuf_* [[$sink getInst] getName]]} {
      incr buffers
    } elseif {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $sink_master]} {
      lappend flops $sink
    }
  }
  if {!$buffers} continue
  foreach sink $flops {
    lassign [::clock_leaf_centre [$sink getInst]] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [[$sink getInst] getName]/CLK] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clock_branch_$branch_buffers -net_name clock_branch_$branch_buffers
    incr branch_buffers
  }
}
utl::info FLW 983 "Gave $branch_buffers flops on branch nets of the tree a buffer of their own."
