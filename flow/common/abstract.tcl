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

# Each corner's library gets its own name, so that a session can read all three (STA-1140).
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
