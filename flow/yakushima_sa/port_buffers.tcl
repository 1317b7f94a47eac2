# Port buffers beside their pins
# Global placement pulls a port's buffer towards the logic that it serves, up to 167 um from the
# pin in T3, and the port's own wire, which only the outside driver sees, then broke the slew limit
# at SS. Each port buffer goes back to its pin, inside the core, and the resizer buffers the long
# wire behind it. Detailed placement legalizes the crowd along the edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffers_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffers_moved
}
utl::info FLW 952 "Placed $buffers_moved port buffers at their pins."
