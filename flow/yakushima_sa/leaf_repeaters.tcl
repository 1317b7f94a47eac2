# Far flops behind a leaf's wire repeater, found on the routed top
# The tree builder repairs long leaf nets with wire repeaters (RSZ-0047, wire<n>), and port_clock.tcl
# then sees only the repeater on the leaf, not the flop behind it. In R3 the leaf
# clkbuf_leaf_0_u_act_network/output_clk at x 213 um drove a repeater beside
# u_act_network/out_data[1] at x 54 um, and that port register came 95 ps after the port registers'
# mean arrival at SS (port skew limit 44.45 ps), with two leaves of the same tree 2 um away. Such a
# flop, farther than the limit from its leaf, moves to the nearest leaf of the tree within the limit;
# eco_timing.tcl makes the move inside its incremental route, and the repeater goes with its last
# flop. The list holds {flop leaf_net repeater} for each move.
set ::eco_clock_moves {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {round($::clock_far_limit_um * $units)}]

proc ::leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves by tree
array unset leaves_of
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
  lappend leaves_of($tree) $inst
}

foreach tree [array names leaves_of] {
  foreach leaf $leaves_of($tree) {
    lassign [::leaf_centre $leaf] leaf_x leaf_y
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      set repeater [$sink getInst]
      if {[$sink isOutputSignal] || ![string match wire* [$repeater getName]]} continue
      set output [$repeater findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal] || [$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "CLK"} continue
        lassign [::leaf_centre [$load getInst]] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $limit} continue
        set best NULL
        set best_distance $limit
        foreach other $leaves_of($tree) {
          lassign [::leaf_centre $other] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$distance <= $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq "NULL"} continue
        lappend ::eco_clock_moves [list [$load getInst] [[$best findITerm Y] getNet] $repeater]
      }
    }
  }
}
utl::info FLW 984 "Leaf repeaters: [llength $::eco_clock_moves] far flops behind a wire repeater to move to a nearer leaf."

# The move, called by eco_timing.tcl inside its incremental route: the nets that change lose their
# wires, and a repeater left without a load is removed with its output net.
proc ::eco_move_clock_flops {} {
  set touched {}
  foreach move $::eco_clock_moves {
    lassign $move flop leaf_net repeater
    set clock_pin [$flop findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    lappend touched $leaf_net [[$repeater findITerm A] getNet]
    utl::info FLW 985 "Leaf repeaters: [$flop getName] moved from [$old_net getName] to [$leaf_net getName]."
  }
  foreach repeater [lsort -unique [lmap move $::eco_clock_moves {lindex $move 2}]] {
    set output_net [[$repeater findITerm Y] getNet]
    if {[llength [$output_net getITerms]] > 1} continue
    foreach iterm [$repeater getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output_net
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $::eco_clock_moves]
}
