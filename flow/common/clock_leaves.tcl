# Clock leaves: repeaters moved to their flops, and buffers beside far flops of a leaf
# Sourced by each level's hook after the tree is built, before timing repair.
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
        ![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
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
# The wire estimate must follow a moved repeater before any buffer is inserted (EST-0104 in T18).
if {$repeaters_moved} {
  estimate_parasitics -placement
}

# Far flops of a leaf
# A leaf buffer of the top's output registers drove flops up to 117 um away along the south edge
# (T4), and those reached 101 ps of clock slew at TT against 60; in the partition rebuilt from a
# clean checkout (P5), flops 57 um from their BUFx24 leaf reached 67.5 ps. Flops farther than the
# level's limit (clock_far_limit_um, set by the level's hook) from their leaf buffer get a buffer
# of their own beside them, one for each group within that distance. The synchronizers' flops,
# which have no scan twin (DFF*), count as flops too: in T18 a leaf that also drove the reset
# synchronizer was passed over, and five flops 100 um from it reached 131 ps of clock slew at TT.
set far_limit [expr {round($::clock_far_limit_um * $units)}]
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  lassign [$inst getLocation] here_x here_y
  set far {}
  set leaf 1
  foreach sink [lsearch -all -inline -not -exact [$net getITerms] $output] {
    set master [[$sink getInst] getMaster]
    if {[$sink getMTerm] eq "NULL" || [[$sink getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [$master getName]]} {
      if {![string match clkload* [[$sink getInst] getName]]} {
        set leaf 0
        break
      }
      continue
    }
    set box [[$sink getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $here_x) + abs($y - $here_y) > $far_limit} {
      lappend far [list $x $y [[$sink getInst] getName]/CLK]
    }
  }
  if {!$leaf || ![llength $far]} continue
  set group {}
  foreach sink [concat [lsort -integer -index 0 $far] [list {}]] {
    if {[llength $group] && ($sink eq "" || [lindex $sink 0] - [lindex $group 0 0] > $far_limit)} {
      set xs [lmap member $group {lindex $member 0}]
      set ys [lmap member $group {lindex $member 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap member $group {lindex $member 2}] \
        -location [list $x $y] -buffer_name clock_far_$far_buffers -net_name clock_far_$far_buffers
      incr far_buffers
      set group {}
    }
    if {$sink ne ""} {
      lappend group $sink
    }
  }
}
utl::info FLW 953 "Added $far_buffers clock buffers beside far flops of a leaf."
