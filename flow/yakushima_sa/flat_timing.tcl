# Flat timing of yakushima_sa with its sixteen partitions, one corner a session
#
#   FLAT_CORNER=slow sta -no_splash -exit flow/yakushima_sa/flat_timing.tcl
#
# Netlists and parasitics default to sign-off's own (build/signoff/LEVEL/layout/final.v and
# parasitics/CORNER.spef); FLAT_TOP, FLAT_PARTITION, FLAT_SDC and FLAT_REPORTS point elsewhere.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set kit_corner [dict get {slow SS fast FF} $corner]
set top_dir [setting FLAT_TOP build/signoff/yakushima_sa]
set partition_dir [setting FLAT_PARTITION build/signoff/pe_partition]
set reports [setting FLAT_REPORTS build/flat_timing/$corner]
file mkdir $reports

proc spef_of {dir kit_corner} {
  set found [glob -nocomplain $dir/parasitics/*${kit_corner}*.spef]
  if {[llength $found] != 1} {
    error "flat_timing: expected one $kit_corner SPEF in $dir/parasitics, found [llength $found]"
  }
  return [lindex $found 0]
}

# Kit cells of every threshold voltage, and no view of the partition, which is read as its netlist
foreach library [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_verilog $partition_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design yakushima_sa

set partitions [get_cells * -filter "ref_name == pe_partition"]
if {[llength $partitions] != 16} {
  error "flat_timing: found [llength $partitions] pe_partition instances, expected 16"
}

# Parasitics: the top's own nets, then each partition copy under its instance.
# FLAT_PARASITICS=none times without wires, to try the script on placed netlists.
# Read each file once, because a second read of the top's SPEF drops the wire of every net that
# crosses into a partition.
if {[setting FLAT_PARASITICS spef] eq "spef"} {
  read_spef [spef_of $top_dir $kit_corner]
  set partition_spef [spef_of $partition_dir $kit_corner]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
}

# Constraints of the top, with the tree built, so clocks propagate into the partitions
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [setting FLAT_SDC constraints/yakushima_sa/func.sdc]
set_propagated_clock [all_clocks]

# Spine path classes, each by the partition pins that it passes
proc partition_pins {partitions bank names} {
  set pins {}
  foreach partition $partitions {
    if {$bank ne "*" && ![string match "*u_$bank" [get_full_name $partition]]} continue
    foreach name $names {
      lappend pins {*}[get_pins [get_full_name $partition]/$name]
    }
  }
  return $pins
}

set classes [dict create \
  distribution [partition_pins $partitions * {act_valid act_tag act_data* load_valid load_bank rst_n}] \
  weight_buses [partition_pins $partitions * {pal_data* idx_data*}] \
  west_sum_crossing [partition_pins $partitions west {sum_out*}] \
  east_sums [partition_pins $partitions east {sum_out*}] \
]

set summary [open $reports/summary.txt w]
puts $summary [format "%-20s %12s %12s" class setup_ps hold_ps]
foreach class [dict keys $classes] {
  set pins [dict get $classes $class]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts $summary [format "%-20s %12s %12s" $class {*}$slacks]
  report_checks -through $pins -path_delay max -group_path_count 10 \
    -fields {slew capacitance input_pins fanout} -format full_clock_expanded > $reports/${class}_setup.rpt
  report_checks -through $pins -path_delay min -group_path_count 10 -fields {slew input_pins} \
    -format full_clock_expanded > $reports/${class}_hold.rpt
}

# Ports of the south edge, to and from the spine foot
foreach {class from to} [list inputs [all_inputs] {} outputs {} [all_outputs]] {
  set selection [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts $summary [format "%-20s %12s %12s" $class {*}$slacks]
  report_checks {*}$selection -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $reports/${class}_setup.rpt
  report_checks {*}$selection -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/${class}_hold.rpt
}

# Slew at the first cells behind the partition pins
# The partition views assume ideal input edges and carry no slew limit, so only this session sees a
# slow spine edge at a partition's first cell. Above the kit's 320 ps the delays are extrapolated.
set slew_limit 320
set entries [dict create \
  distribution [dict get $classes distribution] \
  weight_buses [dict get $classes weight_buses] \
  west_sum [partition_pins $partitions east {west_sum*}] \
  clock [partition_pins $partitions * {clk}] \
]
set slew_report [open $reports/entry_slew.rpt w]
puts $summary ""
puts $summary [format "%-20s %12s %12s" entry slew_ps over_${slew_limit}ps]
foreach entry [dict keys $entries] {
  set slews {}
  set over 0
  foreach pin [dict get $entries $entry] {
    set worst 0.0
    set worst_load ""
    foreach load [get_pins -of_objects [get_nets [get_full_name $pin]]] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_load [get_full_name $load]
      }
    }
    if {$worst_load eq ""} continue
    lappend slews [list $worst $worst_load]
    if {$worst > $slew_limit} {
      incr over
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts $summary [format "%-20s %12.1f %12d" $entry [lindex $slews 0 0] $over]
  foreach line [lrange $slews 0 19] {
    puts $slew_report [format "%-20s %10.1f  %s" $entry {*}$line]
  }
}
close $slew_report

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts $summary ""
puts $summary [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
puts $summary "flat_timing $corner: $verdict"
close $summary
puts [exec cat $reports/summary.txt]
