# Top stage report: cells, Vt mix, slack at each corner, routing figures, and the clock skew
# between the spine flops and the flops inside the partitions
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
# The stage's SDC carries the hold repair's class margins as hold uncertainty on capture clock pins
# (post_cts.tcl); the report shows sign-off's 8 ps.
set_clock_uncertainty -hold 8 [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pe_partition" *] -filter "name == clk"]]
set propagated [expr {[string index $stage 0] >= 4}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Parasitics of the stage
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics "SPEF"
} elseif {[string index $stage 0] >= 5} {
  # Extracted, written and read back, so that both corners get the routed wires; without the
  # read_spef, the slow corner kept no wire parasitics and T6 A's routed report showed no pin over
  # its slew limit, where the final report on the same wires found 1,698.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set extracted $::env(RESULTS_DIR)/${stage}_report.spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set reports $::env(WORK_HOME)/reports/$::env(FLOW_VARIANT)
file mkdir $reports
set report [open $reports/$stage.txt w]
puts $report "stage $stage, parasitics: $parasitics"

# Cells, area and Vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $master_area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + $master_area}]
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
puts $report [format "cells %d, cell_area_um2 %.1f, utilization %.3f of the core outside the partitions" \
  $cells $area [expr {$area / $free_area}]]
puts $report [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Slack at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Pins over their slew limit at SS, and the worst, from the timer's own list
set slew_file $reports/${stage}_slew.txt
report_check_types -max_slew -violators -corner slow > $slew_file
set slew_pins 0
set slew_worst ""
foreach line [split [exec cat $slew_file] "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} {
    if {!$slew_pins} {
      set slew_worst [format "%s %.1f ps" $pin $slew]
    }
    incr slew_pins
  }
}
puts $report "slow max_slew violators $slew_pins[expr {$slew_pins ? ", worst $slew_worst" : ""}]"

# Routing figures from the flow's own logs and reports
set grt_log $::env(LOG_DIR)/5_1_grt.log
if {[string index $stage 0] >= 5 && [file exists $grt_log]} {
  set overflow "none found"
  foreach line [split [exec cat $grt_log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> - - total]} {
      set overflow $total
    }
  }
  puts $report "global route overflow $overflow"
}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[string index $stage 0] >= 5 && [file exists $drc_report]} {
  puts $report "router violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]"
}

# Before the tree there is no clock skew to report
if {!$propagated} {
  close $report
  exec cat $reports/$stage.txt >@ stdout
  exit
}

# Clock skew between spine flops and partition flops
# A partition's flops lie its insertion delay behind its clock pin; the view gives that delay as
# min_clock_tree_path and max_clock_tree_path, and the mean of the two stands for the partition.
proc insertion_ps {library} {
  set text [exec cat $library]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;.*?values\\(\"(\[-0-9.\]+)\"" $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc clock_arrival {pin side} {
  return [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc summary {values} {
  if {![llength $values]} {
    return "none"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

set partitions [get_cells -filter "ref_name == pe_partition" *]
set inputs {}
set outputs {}
set west_outputs {}
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach pattern {act_* load_* pal_data* idx_data* rst_n} {
    lappend inputs {*}[get_pins $name/$pattern]
  }
  if {[string match *u_east $name]} {
    lappend outputs {*}[get_pins $name/sum_out*]
  } else {
    lappend west_outputs {*}[get_pins $name/sum_out*]
  }
}

# Spine flops at the ends of these paths, by their clock pins
proc flop_clocks {paths side} {
  set names [dict create]
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path $side]]
    if {[get_property $cell ref_name] ne "pe_partition"} {
      dict set names [get_full_name $cell] 1
    }
  }
  return [lmap name [dict keys $names] {get_pins $name/CLK}]
}
set launch [flop_clocks [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] startpoint]
set capture [flop_clocks [find_timing_paths -from $outputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] endpoint]

puts $report "clock arrival ps (min / mean / max): SS from late arrivals, FF from early ones"
foreach corner {slow fast} side {max min} variable {PARTITION_SLOW_LIB PARTITION_FAST_LIB} {
  set insertion [insertion_ps $::env($variable)]
  set partition_flops {}
  foreach partition $partitions {
    lappend partition_flops [expr {[clock_arrival [get_pins [get_full_name $partition]/clk] $side] + $insertion}]
  }
  set launch_arrivals [lmap pin $launch {clock_arrival $pin $side}]
  set capture_arrivals [lmap pin $capture {clock_arrival $pin $side}]
  puts $report "  $corner, partition insertion [format %.1f $insertion]"
  puts $report "    partition flops                    [summary $partition_flops]"
  puts $report "    spine flops into partitions ([llength $launch])   [summary $launch_arrivals]"
  puts $report "    spine flops from east sums ([llength $capture])    [summary $capture_arrivals]"
  set mean_partition [expr {[tcl::mathop::+ {*}$partition_flops] / [llength $partition_flops]}]
  foreach class {distribution output} arrivals [list $launch_arrivals $capture_arrivals] {
    if {[llength $arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "    skew %-12s spine minus partition %.1f" $class [expr {$mean - $mean_partition}]]
    }
  }
  set crossing {}
  for {set column 0} {$column < 8} {incr column} {
    set west [get_pins "g_column\\\[$column\\\].u_west/clk"]
    set east [get_pins "g_column\\\[$column\\\].u_east/clk"]
    lappend crossing [expr {[clock_arrival $east $side] - [clock_arrival $west $side]}]
  }
  puts $report "    skew west sum, east minus west clock pin by column   [summary $crossing]"
  # Insertion of every top flop of clk, and the trunk's nodes (clock_trunk.tcl)
  set top_flops {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == CLK"] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend top_flops [clock_arrival $pin $side]
    }
  }
  puts $report "    top flops of clk ([llength $top_flops])           [summary $top_flops]"
  puts $report "    partition clock pins                 [summary [lmap partition $partitions {clock_arrival [get_pins [get_full_name $partition]/clk] $side}]]"
  foreach node [get_cells -quiet {clk_core clk_port clk_ungated clk_group_*}] {
    set name [get_full_name $node]
    puts $report [format "    trunk %-14s input %.1f" $name [clock_arrival [get_pins $name/A] $side]]
  }
}
close $report

# Worst paths at the slow corner
set paths $reports/${stage}_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $paths
exec cat $reports/$stage.txt >@ stdout
