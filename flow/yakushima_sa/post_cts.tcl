# Clock repeaters beside their flops
# The tree's wire repair can leave a repeater where a long leaf wire starts, up to 95 um from the
# flops that it drives (T3), and that wire took their clock slew to 67 ps at TT against 60. A
# buffer whose flops lie close together moves to their middle, so that the long wire ends on one
# buffer pin instead. Detailed placement at the end legalizes it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeaters_moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $sinks] == 0 || [llength [$net getBTerms]]} continue
  set leaf 1
  set xs {}
  set ys {}
  foreach sink $sinks {
    if {[$sink getMTerm] eq "NULL" || [[$sink getMTerm] getName] ne "CLK" ||
        ![string match SDF* [[[$sink getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    set box [[$sink getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf} continue
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  lassign [$inst getLocation] here_x here_y
  set reach [expr {abs($here_x - $x) + abs($here_y - $y)}]
  if {$spread < 30 * $units && $reach > 30 * $units} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr repeaters_moved
  }
}
utl::info FLW 951 "Moved $repeaters_moved clock repeaters to the middle of their flops."

# Clock balance and timing repair after the tree
source flow/yakushima_sa/balance_clock.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair
# Shift registers of the spine and the scan links take most of it, more than the resizer's default
# share of a fifth of the cells. With buffers alone, the 45 ps margin took 15,391 of them (T4 A),
# so the delay cells that the platform bars are allowed here, as in the partition.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 100
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
