# Stage report: cells, area, utilization, and setup and hold at each corner in functional mode.
# The flow's SDC leaves scan_en free; this report reads the mode's SDC as sign-off does.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $::env(WORK_HOME)/reports/$::env(FLOW_VARIANT)/$stage.txt w]

# Cells and area, without taps, fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report "stage $stage, parasitics: $parasitics"
puts $report [format "cells %d (taps %d more)\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.3f" \
  $cells $taps $area $core_area [expr {$area / $core_area}]]
puts $report [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Clock insertion at the flops: late arrivals at SS, early ones at FF
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
  set clock_pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
  foreach {corner side} {slow max fast min} {
    set arrivals {}
    foreach pin $clock_pins {
      lappend arrivals [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%s clock insertion ps %.1f / %.1f / %.1f (min / mean / max), skew %.1f, %d flops" \
      $corner $least [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $most [expr {$most - $least}] \
      [llength $arrivals]]
  }
}

# Slack at each corner
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
}
close $report

# Worst paths at the slow corner
set paths $::env(WORK_HOME)/reports/$::env(FLOW_VARIANT)/${stage}_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $paths
write_def $::env(WORK_HOME)/reports/$::env(FLOW_VARIANT)/$stage.def
exec cat $::env(WORK_HOME)/reports/$::env(FLOW_VARIANT)/$stage.txt >@ stdout
