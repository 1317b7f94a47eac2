# SLVT share of a routed level
# Synthesis and repair can leave more SLVT cells than the product's leakage budget allows. The
# cells with the most setup slack go to LVT until the share is down to SLVT_SHARE_TARGET. An LVT
# cell has exactly the footprint and pins of its SLVT twin, so the routing stays as it is.
set block [ord::get_db_block]
set db [ord::get_db]

# Functional timing
# The mode's own SDC is read, with scan_en held, so that no shift path counts as a setup path.
# Wires are estimated from placement: extract_parasitics here would drop the router's patches
# from the database that this stage writes.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set start_slack [worst_slack -max]

# Candidates
set cells 0
set slvt_cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  # Buffers and inverters keep their drive, because a weaker one breaks slew limits on nets
  # that no functional path times, such as the scan enable tree.
  if {[regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base] && ![regexp {^(BUF|INV|HB)} $base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin ne "NULL"} {
      lappend slvt [list $inst $twin]
    }
  }
}
set excess [expr {$slvt_cells - int($::env(SLVT_SHARE_TARGET) * $cells)}]
utl::info FLW 921 "SLVT: $slvt_cells of $cells cells, $excess over the target share."

proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swaps, most slack first
# A cell is taken only with SLVT_SWAP_SLACK_PS of slack, and any swap on a path that then misses
# goes back.
if {$excess > 0} {
  set ranked {}
  foreach entry $slvt {
    set slack [instance_slack [lindex $entry 0]]
    if {$slack >= $::env(SLVT_SWAP_SLACK_PS) && $slack < 1e6} {
      lappend ranked [list $slack {*}$entry]
    }
  }
  set swapped {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    lassign $entry slack inst twin
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  for {set round 0} {$round < 5 && [worst_slack -max] < 0} {incr round} {
    set kept {}
    foreach entry $swapped {
      lassign $entry inst original
      if {[instance_slack $inst] < 0} {
        $inst swapMaster $original
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  utl::info FLW 922 [format "SLVT: %d cells to LVT, setup WNS %.1f ps before and %.1f after." \
    [llength $swapped] $start_slack [worst_slack -max]]
}
