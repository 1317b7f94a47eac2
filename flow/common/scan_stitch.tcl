# Scan chains, stitched by clock gate and location after the first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan flops by clock net
# Every flop sits behind a clock gate, and the tree builder gives each gate its own subtree. A
# link between two gates' flops sees their subtrees' skew and derates, so it needs hold buffers,
# while flops of one gate share most of their clock path. The chains therefore take each gate's
# flops in one run.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 911 "[$inst getName] is not placed; scan chains are stitched after global placement."
  }
  set clock [[$inst findITerm CLK] getNet]
  set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
  lassign [$inst getLocation] x y
  dict lappend groups $clock_name [list $inst $x $y]
}
set flop_count [tcl::mathop::+ 0 {*}[lmap {name flops} $groups {llength $flops}]]
if {$flop_count < $chain_count} {
  utl::error FLW 912 "Only $flop_count scan flops for $chain_count chains."
}

# Order within a gate
# A gate's flops are taken in horizontal lanes of 16 rows (4.32 um), alternately east to west and
# back. For a gate's flops spread at this block's density, that height gives about the shortest path.
set lane_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {flops lane_height} {
  set lanes [dict create]
  foreach flop $flops {
    dict lappend lanes [expr {[lindex $flop 2] / $lane_height}] $flop
  }
  set order {}
  set westward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $lanes $lane]]
    set westward [expr {!$westward}]
  }
  return $order
}

# Order of the gates
# Gates follow their flops' mean x from the spine edge westward, and the sequence is cut into
# chains of equal length.
set ranked {}
dict for {clock_name flops} $groups {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  lappend ranked [list $mean_x $clock_name]
}
set sequence {}
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lappend sequence {*}[snake [dict get $groups [lindex $entry 1]] $lane_height]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $sequence $first $last]
}

# Stitching
# Every scan flop inverts from SI to QN. The chain file gives each flop's count of inversions
# from scan_in for the flush test.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tinversions"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 913 "Ports scan_in\[$chain\] and scan_out\[$chain\] must exist in the RTL."
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    incr position
    puts $chain_file "$chain\t[expr {$position - 1}]\t[$inst getName]\t$position"
  }

  # The RTL ties scan_out low; that tie goes and the port joins the last QN.
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [$tie getITerms]] > 0} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    odb::dbNet_destroy $tied
  }
}
close $chain_file

utl::info FLW 914 "Scan: $flop_count flops of [dict size $groups] clock nets in $chain_count chains, order in scan_chains.tsv."
