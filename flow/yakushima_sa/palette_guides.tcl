# Palette leaf nets: route guides of one M7 trunk over the pins, written after global routing
# Each palette leaf net joins four pins that stand at one x, 28.08 um apart, at the north edges of
# four partitions (palette_tree.tcl). Global routing ran a share of these nets elsewhere: in T10,
# palette_228_west_0 ran its trunk 20 um west of its pins and reached them along the channels on
# M2 (71 um of its 226), and 294 of the 1,024 leaf nets were over the partitions' 150 ps limit at
# SS on the global routes, up to 493 ps, where the straight ones stayed near 100 ps.
#
# Here each leaf net's guides are replaced by the plan's route: a stack from the leaf's pin up to
# M6, one M6 run from the leaf into the pin field, one M7 trunk over the pins' column, and at each
# pin M6 and M5 in the channel above it. The trunk and the pin drops are five gcells wide, so that
# the detailed router can step round the M7 straps, and the M6 run is three gcells tall, so that
# it can step round the M6 straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 991 "Palette guides: the block has no gcell grid."
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]

foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set guide_layer($name) [$tech findLayer $name]
}

proc ::palette_guide_cell {value origin count} {
  upvar 1 gcell gcell
  return [expr {max(0, min($count - 1, int(floor(($value - $origin) / double($gcell)))))}]
}

# A guide over gcells [c0, c1] x [r0, r1], inside the die
proc ::palette_guide {net layer via c0 r0 c1 r1 {term 0}} {
  upvar 1 gcell gcell origin_x origin_x origin_y origin_y die die guide_layer guide_layer
  set x0 [expr {max([$die xMin], $origin_x + min($c0, $c1) * $gcell)}]
  set y0 [expr {max([$die yMin], $origin_y + min($r0, $r1) * $gcell)}]
  set x1 [expr {min([$die xMax], $origin_x + (max($c0, $c1) + 1) * $gcell)}]
  set y1 [expr {min([$die yMax], $origin_y + (max($r0, $r1) + 1) * $gcell)}]
  set guide [odb::dbGuide_create $net $guide_layer($layer) $guide_layer($via) [odb::Rect palette_rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

set rewritten 0
foreach net [$block getNets] {
  if {![regexp {^palette_\d+_(west|east)_\d+$} [$net getName]]} continue
  set leaf NULL
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf $iterm
    } else {
      lappend pins $iterm
    }
  }
  if {$leaf eq "NULL" || [llength $pins] == 0} {
    utl::error FLW 992 "Palette guides: net [$net getName] has no leaf or no pins."
  }
  set box [$leaf getBBox]
  set leaf_c [::palette_guide_cell [expr {([$box xMin] + [$box xMax]) / 2}] $origin_x $columns]
  set leaf_r [::palette_guide_cell [expr {([$box yMin] + [$box yMax]) / 2}] $origin_y $rows]
  set pin_cells {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend pin_cells [list [::palette_guide_cell [expr {([$box xMin] + [$box xMax]) / 2}] $origin_x $columns] \
                            [::palette_guide_cell [expr {([$box yMin] + [$box yMax]) / 2}] $origin_y $rows]]
  }
  set pin_c [lindex $pin_cells 0 0]
  foreach cell $pin_cells {
    if {[lindex $cell 0] != $pin_c} {
      utl::error FLW 993 "Palette guides: the pins of [$net getName] do not share one gcell column."
    }
  }
  set pin_rows [lmap cell $pin_cells {lindex $cell 1}]

  $net clearGuides
  # The leaf's stack up to M6
  ::palette_guide $net M1 M2 $leaf_c $leaf_r $leaf_c $leaf_r 1
  foreach {layer via} {M2 M3 M3 M4 M4 M5 M5 M6} {
    ::palette_guide $net $layer $via $leaf_c $leaf_r $leaf_c $leaf_r
  }
  # The M6 run into the pin field, and its via up to the trunk
  ::palette_guide $net M6 M6 $leaf_c [expr {$leaf_r - 1}] $pin_c [expr {$leaf_r + 1}]
  ::palette_guide $net M6 M7 [expr {$pin_c - 2}] [expr {$leaf_r - 1}] [expr {$pin_c + 2}] [expr {$leaf_r + 1}]
  # The trunk
  set low [expr {min($leaf_r - 1, [tcl::mathfunc::min {*}$pin_rows])}]
  set high [expr {max($leaf_r + 1, [tcl::mathfunc::max {*}$pin_rows] + 2)}]
  ::palette_guide $net M7 M7 [expr {$pin_c - 2}] $low [expr {$pin_c + 2}] $high
  # The drops: M7 to M6 and M6 to the M5 pin, in the pin's gcell and the channel above it
  foreach row $pin_rows {
    ::palette_guide $net M6 M7 [expr {$pin_c - 2}] $row [expr {$pin_c + 2}] [expr {$row + 2}]
    ::palette_guide $net M5 M6 [expr {$pin_c - 2}] $row [expr {$pin_c + 2}] [expr {$row + 2}] 1
  }
  incr rewritten
}
utl::info FLW 994 "Palette guides: guides of $rewritten leaf nets replaced by their trunks."
