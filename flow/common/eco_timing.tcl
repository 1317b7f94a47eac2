# Timing ECO on the routed database
# Hold at FF moves once the clock tree is routed, and the flow's last repair ran on estimated
# wires. The routed wires are extracted, the resizer repairs what they show, and only the nets of
# new or moved cells are routed again. Extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the database that it runs on.
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set hold_margin $::env(ECO_HOLD_MARGIN)

proc ::eco_extract {eco_dir name} {
  write_db $eco_dir/$name.odb
  set script [open $eco_dir/extract_$name.tcl w]
  puts $script "read_db $eco_dir/$name.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $eco_dir/$name.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_dir/extract_$name.tcl \
    > $eco_dir/extract_$name.log 2>@1
  file delete $eco_dir/$name.odb
}

proc ::eco_slack {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The port budgets count from a register near the mean clock arrival, which the SDC picks when it
# is read, so it is read again once the routed wires are in, as sign-off reads it.
eco_extract $eco_dir routed
read_spef $eco_dir/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
lassign [eco_slack] setup_before hold_before
# A routed pin can also come out over its slew limit where the global route's estimate was under it
# (T18: the palette buffer palette_mid_16_4/A at 336.7 ps against 320 at SS), so the ECO repairs
# slew as well.
set slew_before [sta::max_slew_violation_count]
utl::info FLW 941 [format "ECO: routed setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
  $setup_before $hold_before $slew_before]
# A level can hand over clock moves of its own (::eco_clock_moves, made by ::eco_move_clock_flops).
set clock_moves [expr {[info exists ::eco_clock_moves] ? [llength $::eco_clock_moves] : 0}]
if {$setup_before >= 0 && $hold_before >= $hold_margin && $slew_before == 0 && !$clock_moves} {
  utl::info FLW 942 "ECO: nothing to repair."
  return
}

# Cell positions before the repair
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
if {[info exists ::env(ECO_ROUTE_LAYERS_TCL)] && $::env(ECO_ROUTE_LAYERS_TCL) ne ""} {
  source $::env(ECO_ROUTE_LAYERS_TCL)
}

# Repair, hold last so that setup repair cannot undo it
global_route -start_incremental
if {$clock_moves} {
  ::eco_move_clock_flops
}
# The final stage's session does not bar the platform's weak cells, and in T19 repair_design then
# drove 112 um of a palette net from an HB1xp67 (457 ps of slew at SS), so they are barred for it.
if {$slew_before} {
  set patterns {*x1p*_ASAP7* *xp*_ASAP7*}
  if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set patterns $::env(DONT_USE_CELLS)
  }
  set weak [get_lib_cells -quiet $patterns]
  set_dont_use $weak
  repair_design
  unset_dont_use $weak
}
repair_timing -setup -setup_margin 0 -max_buffer_percent 10 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# What the resizer leaves, mostly at the partitions' input pins, gets delay cells in front of the
# endpoint itself, up to three rounds, where its setup slack leaves room.
set delay_cell [lindex $::env(ECO_HOLD_DELAY_CELLS) end]
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_margin - 0.5}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {$setup < 100} {
      utl::warn FLW 945 [format "ECO: %s keeps its hold miss, setup slack only %.1f ps" [get_full_name $pin] $setup]
      continue
    }
    lappend ends [get_full_name $pin]
  }
  if {![llength $ends]} break
  foreach name [lsort -unique $ends] {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
    incr inserted
  }
}
utl::info FLW 946 "ECO: $inserted delay cells at hold endpoints."

# Only new and resized cells move: the others are locked while they are legalized. The new and
# resized cells keep one site clear on each side, so that none abuts a cell whose pin the router
# then cannot reach (DRT-1231, taken as the cause of T17's stop on an untouched flop's SE pin; the
# database of that moment was not kept).
proc ::eco_legalize {block placed padded} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 3] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  detailed_placement -max_displacement {250 150}
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 3] ne [[$inst getMaster] getName]} {
    lappend changed_names $name
  }
}
::eco_legalize $block $placed $changed_names

# Wires of every net on a new, moved or resized cell
set rerouted 0
set changed 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 943 "ECO: $changed cells new, moved or resized; wires of $rerouted nets removed."
# A few gcells at the partitions' pin fields read as full to the incremental global router,
# which knows only the rerouted nets, so the detailed router is left to settle them.
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The router can stop on a pin that has lost its access point (DRT-1231), often on a net that the
# ECO did not touch. That net's wires are removed as well, and the route is run again. The pin is
# named in the error, or else in the stage's log, which is still the .tmp.log while it runs.
# A stopped router leaves the database without its wires: in T17 the first route had 86 violations
# at a fifth of its first pass when it stopped on a flop's SE pin, and the second started from
# 48,737, a route of the whole top from nothing (T13 ended that way with 192). The padding above is
# there so that the first route does not stop.
set route_log [file join $::env(LOG_DIR) 6_report.tmp.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  set pattern {Pin (\S+) does not have access point}
  set found [regexp -all -inline $pattern $message]
  if {![llength $found] && [file exists $route_log]} {
    set found [regexp -all -inline $pattern [exec cat $route_log]]
  }
  set pins [lsort -unique [lmap {line pin} $found {set pin}]]
  if {$attempt > 5 || ![llength $pins]} {
    error "ECO: detailed route failed: $message"
  }
  global_route -start_incremental
  foreach pin $pins {
    # The database keeps the escaped brackets of the names that the router prints, others not.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: DRT-1231 names $pin, which is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  utl::warn FLW 947 "ECO: detailed route stopped on [llength $pins] pins without access, attempt $attempt"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after the ECO route."
}

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
source flow/common/supply_connect.tcl

# Slack on the ECO's own wires
eco_extract $eco_dir repaired
read_spef $eco_dir/repaired.spef
lassign [eco_slack] setup_after hold_after
utl::info FLW 944 [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew %d to %d pins over" \
  $setup_before $setup_after $hold_before $hold_after $slew_before [sta::max_slew_violation_count]]
