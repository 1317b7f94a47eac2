# Palette bus: a fixed buffer tree for each bit, built after global placement
# The partitions' palette inputs carry a 150 ps transition limit. In T5 the placement's resizer
# buffered each palette bit on its estimate of the wires, mostly with BUFx2 chains, and the routed
# wires, which detour around the pin fields, came out far longer: 1,446 palette inputs were over
# the limit after routing, up to 2,039 ps, and the resizer's wire buffers on these nets landed over
# the partitions, where there are no rows (DPL-0036 at global routing).
#
# Each bit gets, for each four columns (two where a pin's capacitance is 6 fF or more), a middle
# buffer in the spine and a leaf buffer at each bank's edge at the same height, which drives the
# bit's input on those partitions of its bank. A bit's pins stand at one x, 28.08 um apart, so a
# leaf net is one M7 trunk of 84 um (28 um) over the pin fields with a drop into each channel, and
# it crosses from the spine into the pin field once, on M6 (palette_guides.tcl holds the router to
# that route). The buffers of a group spread over 40 um of height, so that those crossings spread too. The
# leaf and middle nets are dont_touch, so that no later repair adds wire buffers over the
# partitions or takes the tree apart; the buffers' sizes follow their loads. The buffers
# themselves stay free, since the resizer cannot buffer a net in front of a dont_touch load
# (RSZ-3006). The net from the broadcast register to the middle buffers stays in the spine, and
# the flow's repairs buffer it like any other net.
#
# The tree is set by four runs. In three, leaf nets crossed into the pin fields many times over,
# where only M6 runs across the partitions, and global routing detoured them around the overflow
# there: with a leaf for four columns placed level with their pins (T6 A), 1,698 palette inputs
# were over the limit at SS, up to 726 ps; with a leaf for each pin (T7), global routing still had
# 4,831 overflowing gcells at the bank's edge after 20 of its 30 rounds; with a leaf for two
# columns (T8), global routing needed 22 extra rounds, and 859 inputs were over the limit, up to
# 868 ps, on leaf nets of up to 460 um for pins 28 um apart. With one leaf for a bank's eight
# columns (T9), global routing took 24 s and the trunks ran on M7, but 200 um of M7 is too slow:
# at global route, 2,001 inputs were over the limit at SS, and the leaves, driven straight from the
# register's net with 150 ps edges, gave 60 to 97 ps edges themselves. With the middle buffers and a
# leaf for four columns (T10), the leaf nets that global routing kept on their pins' column stayed
# near 100 ps, but it moved a share of the trunks off that column; with the guides of the planned
# route (T11), two inputs were left over the limit once routed, both of 7.4 fF on four-column leaf
# nets.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Leaf sizes, smallest first, each with the load (fF) up to which it serves. A leaf's output edge
# adds to the trunk's own ramp, so leaves are sized for about 40 ps at SS.
set leaf_sizes {BUFx8_ASAP7_75t_L 30.0 BUFx12f_ASAP7_75t_L 55.0 BUFx16f_ASAP7_75t_L 1e9}
# The middle buffer drives two leaves across the spine (about 40 um)
set mid_cell BUFx6f_ASAP7_75t_L
# Palette inputs of at least this capacitance (fF) get their leaves for two columns: in T11 two
# inputs of 7.4 fF were the only ones over the limit, at the far end of a four-column trunk whose
# BUFx16f leaf drove 66.7 fF with a 65 ps edge
set leaf_split_cap 6.0
# Wire capacitance (fF/um) of the leaf net, with half again for detours around the pin fields
set leaf_wire_cap [expr {0.16 * 1.5}]
# Leaves stand this far into the spine from the rows' edge, in four columns 1.5 um apart, and a
# group's buffers spread over this height around the middle of their pins (um)
set leaf_inset 0.5
set leaf_column_step 1.5
set leaf_spread 40.0

proc ::palette_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The partitions, by bank, with their outlines
set west_edge 0
set east_edge 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pe_partition"} continue
  if {![regexp {^g_column\\?\[(\d+)\\?\]\.u_(west|east)$} [$inst getName] -> column bank]} {
    utl::error FLW 971 "Palette tree: partition [$inst getName] has no column and bank in its name."
  }
  set palette_partitions($column,$bank) $inst
  set box [$inst getBBox]
  if {$bank eq "west"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
if {[array size palette_partitions] != 16} {
  utl::error FLW 972 "Palette tree: found [array size palette_partitions] partitions, not 16."
}
# The spine's rows, between the banks
set west_rows $east_edge
set east_rows $west_edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
    set west_rows [expr {min($west_rows, [$box xMin])}]
    set east_rows [expr {max($east_rows, [$box xMax])}]
  }
}
if {$west_rows >= $east_rows} {
  utl::error FLW 976 "Palette tree: no rows between the banks."
}

# An earlier tree's nets are dont_touch: free them, so that it can be taken apart
foreach net [$block getNets] {
  if {[string match palette_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set leaves 0
set mids 0
array set groups_by_columns {2 0 4 0}
set removed 0
set leaf_nets {}
for {set bit 0} {$bit < 256} {incr bit} {
  # The palette pins of this bit, and the buffers that placement put between them and the driver
  set pins {}
  set old_buffers {}
  set root NULL
  foreach key [lsort [array names palette_partitions]] {
    set iterm [$palette_partitions($key) findITerm "pal_data\[$bit\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 973 "Palette tree: [$palette_partitions($key) getName]/pal_data\[$bit\] is not connected."
    }
    lappend pins [list $key $iterm]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [::palette_driver $net]
      if {$driver eq "NULL"} {
        utl::error FLW 974 "Palette tree: net [$net getName] of pal_data\[$bit\] has no driver."
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      # Buffers that placement (or an earlier tree) added; the synthesized inverter after the
      # register is the root
      if {[string match BUF* $master] && ![$inst isDoNotTouch]
          && [regexp {^(place|wire|split|rebuffer|max_cap|max_length|palette_leaf_|palette_mid_)} [$inst getName]]} {
        lappend old_buffers $inst
        set net [[$inst findITerm A] getNet]
        continue
      }
      break
    }
    if {$root eq "NULL"} {
      set root $net
    } elseif {$root ne $net} {
      utl::error FLW 975 "Palette tree: pal_data\[$bit\] has more than one root net ([$root getName], [$net getName])."
    }
  }

  # Take the pins off their old nets (an earlier tree's own nets are dont_touch)
  foreach pin $pins {
    set net [[lindex $pin 1] getNet]
    if {[string match palette_* [$net getName]]} {
      $net setDoNotTouch 0
    }
    [lindex $pin 1] disconnect
  }

  # The old buffers, which now drive nothing, from the pins' side up
  set old_buffers [lsort -unique [lmap inst $old_buffers {$inst getName}]]
  set pass 1
  while {$pass} {
    set pass 0
    foreach name $old_buffers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set pass 1
    }
  }

  set lib_pin [get_lib_pins "pe_partition_slow/pe_partition/pal_data\[$bit\]"]
  set pin_cap [get_property $lib_pin capacitance]

  # For each four columns (two where the pins' capacitance is high): a middle buffer in the spine,
  # which drives one leaf at each bank's edge
  set columns [expr {$pin_cap >= $leaf_split_cap ? 2 : 4}]
  for {set first 0} {$first < 8} {incr first $columns} {
    set ys {}
    foreach pin $pins {
      lassign [split [lindex $pin 0] ,] column pin_bank
      if {$column < $first || $column >= $first + $columns} continue
      set box [[lindex $pin 1] getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    # The group's buffers share one height, spread by bit around the middle of its pins
    set half [expr {round($leaf_spread * $units / 2.0)}]
    set centre [expr {min(($y_low + $y_high) / 2, [$core yMax] - $half - $units)}]
    set y [expr {round($centre + ($bit / 4 + 0.5 - 32) * 2 * $half / 64.0)}]
    set column_x [expr {round(($leaf_inset + ($bit % 4) * $leaf_column_step) * $units)}]

    set mid [odb::dbInst_create $block [$db findMaster $mid_cell] "palette_mid_${bit}_$first"]
    # (a net may not share its name with an instance in the netlist)
    set mid_net [odb::dbNet_create $block "palette_${bit}_middle_$first"]
    [$mid findITerm A] connect $root
    [$mid findITerm Y] connect $mid_net
    $mid setLocation [expr {($west_rows + $east_rows) / 2 + $column_x - 3 * $units}] $y
    $mid setPlacementStatus PLACED
    lappend leaf_nets $mid_net
    incr mids
    incr groups_by_columns($columns)

    foreach bank {west east} {
      set group {}
      set xs {}
      foreach pin $pins {
        lassign [split [lindex $pin 0] ,] column pin_bank
        if {$pin_bank ne $bank || $column < $first || $column >= $first + $columns} continue
        set iterm [lindex $pin 1]
        set box [$iterm getBBox]
        lappend group $iterm
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set pin_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set x [expr {$bank eq "west" ? $west_rows + $column_x : $east_rows - $column_x}]

      # Size: pin capacitance and the wire from the leaf to its pins
      set length [expr {(abs($pin_x - $x) + ($y_high - $y_low) + abs(($y_low + $y_high) / 2 - $y)) \
                          / double($units)}]
      set load [expr {$pin_cap * [llength $group] + $leaf_wire_cap * $length}]
      foreach {cell limit} $leaf_sizes {
        if {$load <= $limit} break
      }
      set master [$db findMaster $cell]
      if {$bank eq "east"} {
        set x [expr {$x - [$master getWidth]}]
      }
      set name "palette_leaf_${bit}_${bank}_$first"
      set inst [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block "palette_${bit}_${bank}_$first"]
      [$inst findITerm A] connect $mid_net
      [$inst findITerm Y] connect $leaf_net
      foreach member $group {
        $member connect $leaf_net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend leaf_nets $leaf_net
      incr leaves
    }
  }
}
global_connect
foreach net $leaf_nets {
  $net setDoNotTouch 1
}
utl::info FLW 954 [format "Palette tree: %d leaf buffers and %d middle buffers placed in the spine, for %d groups of four columns and %d of two; %d placement buffers removed." \
  $leaves $mids $groups_by_columns(4) $groups_by_columns(2) $removed]
