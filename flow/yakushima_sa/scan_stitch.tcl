# Top scan chains, stitched by location after global placement
# Core chain p runs from scan_in[p] through the top flops near partition p into that partition's
# scan_in[0]; the RTL already links the partition's four chains and drives scan_out[p]. Chain 16
# runs from scan_in[16] through every hclk flop to scan_out[16].

set block [ord::get_db_block]
set ::gate_change_cost [expr {1000 * [$block getDbUnitsPerMicron]}]
set partition_chains 16
set fabric_chain 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port of a flop, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set net NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock gate in front of a flop before the tree is built; "" for an ungated flop
proc gate_of {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Nearest-neighbour order of flops, {inst x y gate} each, starting next to a point
# A step to a flop behind another clock gate costs as much as a millimetre, so a chain finishes
# one gate's flops before it moves on. Each crossing between gated branches is a hold path with
# the whole skew and derate of the branches on it.
proc walk {flops start} {
  set order {}
  set here $start
  set gate [lindex [lindex $flops 0] 3]
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set gap [distance $here [lrange $flop 1 2]]
      if {[lindex $flop 3] ne $gate} {
        set gap [expr {$gap + $::gate_change_cost}]
      }
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here [lrange $flop 1 2]
    set gate [lindex $flop 3]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 921 "[$inst getName] is not placed; the top's chains are stitched after global placement."
  }
  set flop [concat [list $inst] [center $inst] [list [gate_of [$inst findITerm CLK]]]]
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $flop }
    hclk { lappend fabric_flops $flop }
    default { utl::error FLW 922 "No clock port found behind [$inst getName]." }
  }
}

# Partitions by chain, and the pin that each core chain ends on
set partitions {}
for {set column 0} {$column < 8} {incr column} {
  foreach bank {west east} {
    set inst [$block findInst "g_column\[$column\].u_$bank"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "g_column\\\[$column\\\].u_$bank"]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 923 "Partition g_column\[$column\].u_$bank not found."
    }
    dict set partitions [expr {$bank eq "west" ? $column : 8 + $column}] $inst
  }
}

# Core flops to chains
# The flops are cut into eight bands of equal count from south to north, one for each column,
# and each band is split at its median x between the column's west and east partition.
set by_height [lsort -integer -index 2 $core_flops]
set count [llength $by_height]
set members [dict create]
for {set column 0} {$column < 8} {incr column} {
  set band [lrange $by_height [expr {$column * $count / 8}] [expr {($column + 1) * $count / 8 - 1}]]
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  dict set members $column [lrange $band 0 [expr {$half - 1}]]
  dict set members [expr {8 + $column}] [lrange $band $half end]
}

# Flop order
# A core chain is walked backwards from its partition's scan_in[0], so that it ends beside the
# partition; the long run from the west edge comes first.
set chains [dict create]
for {set chain 0} {$chain < $partition_chains} {incr chain} {
  set entry [[dict get $partitions $chain] findITerm "scan_in\[0\]"]
  dict set chains $chain [lreverse [walk [dict get $members $chain] [center $entry]]]
}
set fabric_port [$block findBTerm "scan_in\[$fabric_chain\]"]
dict set chains $fabric_chain [walk $fabric_flops [center $fabric_port]]

# Stitching
proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

proc link {block flops previous} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  return $previous
}

# Core chains: the net that the RTL runs from scan_in[p] (through its port buffer) to the
# partition now feeds the first flop, and the last flop feeds the partition.
for {set chain 0} {$chain < $partition_chains} {incr chain} {
  set entry [[dict get $partitions $chain] findITerm "scan_in\[0\]"]
  set from_port [$entry getNet]
  if {$from_port eq "NULL"} {
    utl::error FLW 924 "[$entry getName] is not connected to scan_in\[$chain\]."
  }
  $entry disconnect
  $entry connect [link $block [dict get $chains $chain] $from_port]
}

# Fabric chain: scan_out[16] is tied low in the RTL, so it has no port buffer. The last flop feeds
# a new one in front of the port, or the buffer that placement added, and the tie goes.
set last [link $block [dict get $chains $fabric_chain] [port_net $block $fabric_port]]
set exit_port [$block findBTerm "scan_out\[$fabric_chain\]"]
set exit_net [$exit_port getNet]
set driver [driver_of $exit_net]
set tie_net $exit_net
if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set stage [[$driver getInst] findITerm A]
  set tie_net [$stage getNet]
  $stage disconnect
  $stage connect $last
} else {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "output_scan_out_$fabric_chain"]
  set buffered [odb::dbNet_create $block "scan_out_${fabric_chain}_buffered"]
  $exit_port disconnect
  $exit_port connect $buffered
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm A] connect $last
  lassign [center [lindex [$exit_port getBPins] 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}
set tie_driver [driver_of $tie_net]
if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
  if {$tie_driver ne "NULL"} {
    odb::dbInst_destroy [$tie_driver getInst]
  }
  odb::dbNet_destroy $tie_net
}

# Chain file for the flush simulation
# Every scan flop inverts from SI to QN. A partition row stands for that partition's four chains in
# series, which its own chain file lists.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\telement\tinstance\tinversions"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $chain_file "$chain\t$position\tflop\t[[lindex $flop 0] getName]\t[incr position]"
  }
  if {$chain < $partition_chains} {
    puts $chain_file "$chain\t$position\tpartition\t[[dict get $partitions $chain] getName]\t$position"
  }
}
close $chain_file

set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
utl::info FLW 925 "Top scan: [llength $core_flops] clk flops in 16 chains ([tcl::mathfunc::min {*}[lrange $lengths 0 15]] to\
  [tcl::mathfunc::max {*}[lrange $lengths 0 15]] each), [llength $fabric_flops] hclk flops in chain 16."
