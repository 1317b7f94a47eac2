# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 911 "[$inst getName] is not placed; scan chains are stitched after global placement."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 912 "Only $flop_count scan flops for $chain_count chains."
}

# Chain order
# The flops are cut into bands of equal count from south to north. A chain runs west from the
# spine edge along the lower half of its band and back along the upper half, so both of its ends
# lie near the ports.
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -increasing -index 1 [lrange $band $half end]]
  lappend chains [concat $outward $inward]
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

utl::info FLW 914 "Scan: $flop_count flops in $chain_count chains, order in scan_chains.tsv."
