# Timing view of a finished level at one corner (CORNERS names it), and its LEF.
# A session holds one corner, because with several loaded every view gets the slow
# clock-to-output. The SDC is read without its port driver, because write_timing_model counts
# that driver into every arc. scan_en stays free, so the view keeps the shift arcs too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stem.odb
set corner $::env(CORNERS)
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Data input edges
# A view's setup and hold are single values for one input edge, and the first cell behind most
# inputs is a hold delay cell, whose delay grows quickly with a slow edge. In T3 the top drove the
# palette bus with edges of up to 941 ps, which no view could show. So every data input gets a
# transition limit in the view, which the level above must meet, and each view is written with the
# edge that its corner judges: the limit for setup at the slow corner, a fast edge for hold.
set input_limit 150.0
set input_edge [dict get {slow 150.0 typ 80.0 fast 20.0} $corner]
set_input_transition $input_edge [all_inputs -no_clocks]

# Each corner's library gets its own name, so that a session can read all three (STA-1140).
set library $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $library

set stream [open $library]
set lines [split [read $stream] "\n"]
close $stream
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set stream [open $library w]
set pin ""
set limited 0
foreach line $lines {
  puts $stream $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*direction : input;} $line] && $pin ni $clocks} {
    puts $stream "      max_transition : $input_limit;"
    incr limited
  } else {
    set pin ""
  }
}
close $stream
utl::info FLW 961 "Abstract: $limited data inputs limited to $input_limit ps, written with a $input_edge ps edge."
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
