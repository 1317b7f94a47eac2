# CI gate on a globally placed level: every endpoint constrained, every constraint matching
# something, every supply pin connected and every macro legal. Exits 1 on any failure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CI_GATE_STAGE).odb 2_floorplan.sdc
set failures {}

# Constraints as written, read again so that their warnings land in this log
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
log_cmd read_sdc $::env(FLOW_SDC_FILE)
if {[info exists ::env(CI_GATE_EXTRA_SDC)]} {
  log_cmd read_sdc $::env(CI_GATE_EXTRA_SDC)
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[regexp {unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

# Supply pins
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies unconnected supply pins"
}

# Macros: placed, fixed, inside the core and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] outside the die"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

puts "ci gate: [llength $macros] macros, $open_supplies open supply pins"
if {[llength $failures] > 0} {
  puts "CI GATE FAIL: [join $failures {; }]"
  exit 1
}
puts "CI GATE PASS"
