# Threshold-voltage swaps at one corner, on the routed top with its extraction
#
#   VT_ECO_CORNER=slow VT_ECO_ODB=top.odb VT_ECO_SPEF=top.spef VT_ECO_PARTITION_LIB=pe_partition_slow.lib \
#     VT_ECO_SWAPS_IN=earlier.txt VT_ECO_SWAPS_OUT=swaps.txt openroad -exit flow/yakushima_sa/vt_eco_corner.tcl
#
# A swap keeps the cell's footprint and pins, so the wires stay as routed. At SS the hold cells on
# paths that miss setup get a faster threshold voltage; at FF the cells on paths that miss hold
# get a slower one. One corner is loaded, as sign-off loads it, because the port budgets'
# reference register is picked at each corner on its own.

set corner $::env(VT_ECO_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
foreach library [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $::env(VT_ECO_PARTITION_LIB)
read_db $::env(VT_ECO_ODB)
read_spef $::env(VT_ECO_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "vt_eco: no cell $name"
  }
  return $master
}

# Swaps of the earlier corner first
set swaps {}
if {[info exists ::env(VT_ECO_SWAPS_IN)] && [file exists $::env(VT_ECO_SWAPS_IN)]} {
  foreach line [split [string trim [exec cat $::env(VT_ECO_SWAPS_IN)]] "\n"] {
    if {$line eq ""} continue
    lassign $line name cell
    [$block findInst $name] swapMaster [master_of $cell]
  }
}

unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Faster and slower flavors, in order
set flavors {SL L R}

# SLVT cells, counted as the stage report counts them
# Requirement 7 holds SLVT to 25% of the cells, so a swap to SLVT is refused once the share would
# pass it.
set vt_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
  incr vt_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_limit [expr {int(0.25 * $vt_cells)}]
utl::info FLW 975 "VT ECO $corner: $slvt_cells SLVT of $vt_cells cells before the swaps, at most $slvt_limit allowed."
proc flavor_of {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

proc is_hold_cell {name} {
  return [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]
}

# Data cells of a path with their delay, the launch register left out
proc path_cells {path} {
  set cells {}
  set previous ""
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      if {$first} {
        set first 0
      } elseif {$previous ne ""} {
        lappend cells [list [get_cells -of_objects $pin] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set target [expr {$corner eq "slow" ? 5.0 : 3.0}]
set step [expr {$corner eq "slow" ? -1 : 1}]
set changed [dict create]
set given_up [dict create]
proc next_swap {path corner step} {
  foreach entry [lsort -real -decreasing -index 1 [path_cells $path]] {
    lassign $entry cell delay
    set name [get_full_name $cell]
    if {[dict exists $::changed $name]} continue
    if {$corner eq "slow" && ![is_hold_cell $name]} continue
    if {$corner eq "fast"} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] > 1} continue
    }
    set parts [flavor_of [get_property $cell ref_name]]
    if {![llength $parts]} continue
    lassign $parts stem flavor
    set index [expr {[lsearch $::flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $::flavors]} continue
    if {[lindex $::flavors $index] eq "SL" && $::slvt_cells >= $::slvt_limit} continue
    return [list $name $stem[lindex $::flavors $index]]
  }
  return ""
}

for {set round 0} {$round < 300} {incr round} {
  set swap ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$target - 0.01}]] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $given_up $endpoint]} continue
    set swap [next_swap $path $corner $step]
    if {$swap ne ""} break
    dict set given_up $endpoint [get_property $path slack]
  }
  if {$swap eq ""} break
  lassign $swap name cell
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  $inst swapMaster [master_of $cell]
  incr slvt_cells [expr {[string match *_SL $cell] - [string match *_SL $before]}]
  dict set changed $name $cell
}
dict for {endpoint slack} $given_up {
  utl::warn FLW 971 [format "VT ECO %s: %s stays at %.1f ps, no cell left to swap" $corner $endpoint $slack]
}

set stream [open $::env(VT_ECO_SWAPS_OUT) w]
dict for {name cell} $changed {
  puts $stream [list $name $cell]
}
close $stream
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
utl::info FLW 972 [format "VT ECO %s: %d swaps, worst %s slack %.1f ps, %d SLVT cells" $corner \
  [dict size $changed] [expr {$side eq "max" ? "setup" : "hold"}] $worst $slvt_cells]
