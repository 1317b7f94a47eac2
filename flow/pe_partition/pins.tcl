# Partition pins
# The spine lies east of a west-bank partition (R0), and the east bank is placed MY, so the east
# edge of this block always faces the spine. Every port but the palette bus sits on that edge on
# M4, in the order below from south to north. The palette bus comes down from the top's M7 bus
# through the channel above, so it sits on the north edge on M5 within PALETTE_PIN_SPAN_UM of
# the east end.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east_um [expr {[$die xMax] / double($dbu)}]

proc bus_bits {name} {
  set bits {}
  foreach port [get_ports "$name\[*\]"] {
    set port_name [get_name $port]
    regexp {\[(\d+)\]$} $port_name -> bit
    lappend bits [list $bit $port_name]
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Spine edge, south to north
# Scan ports alternate so that the top's link from scan_out[i] to scan_in[i+1] stays short, and
# each west_sum bit sits beside the same sum_out bit, so that a column's crossing runs straight
# across the spine between the mirrored partitions.
set spine_edge {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend spine_edge $scan_in $scan_out
}
lappend spine_edge scan_en rst_n east_bank act_valid act_tag load_valid load_bank
lappend spine_edge {*}[bus_bits act_data]
lappend spine_edge clk
lappend spine_edge {*}[bus_bits idx_data]
foreach west_sum [bus_bits west_sum] sum_out [bus_bits sum_out] {
  lappend spine_edge $west_sum $sum_out
}

# The list is cut into runs of SPINE_PINS_PER_RUN, and each run gets its own equal stretch of the
# edge, so the pins spread over the whole edge in this order instead of packing at its south end.
set die_top_um [expr {[$die yMax] / double($dbu)}]
set run_length $::env(SPINE_PINS_PER_RUN)
set runs [expr {([llength $spine_edge] + $run_length - 1) / $run_length}]
for {set run 0} {$run < $runs} {incr run} {
  set pins [lrange $spine_edge [expr {$run * $run_length}] [expr {($run + 1) * $run_length - 1}]]
  set bottom [format %.3f [expr {$die_top_um * $run / $runs}]]
  set top [format %.3f [expr {$die_top_um * ($run + 1) / $runs}]]
  set_io_pin_constraint -pin_names $pins -region right:$bottom-$top -group -order
}

# Palette field
# The M5 supply straps leave about 290 free slots in the field, too few for ordered groups, so
# the pin placer orders the 256 bits itself.
set palette_start [expr {$east_um - $::env(PALETTE_PIN_SPAN_UM)}]
set_io_pin_constraint -pin_names [bus_bits pal_data] -region top:$palette_start-$east_um

# The pin placer keeps pins off the straps but not a spacing away from them, and the router can't
# move a pin. Pins right beside a strap gave shorts and spacing errors that detailed routing never
# cleared, so each strap and 0.1 um on either side stay free of pins.
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      set left [expr {[$shape xMin] / double($dbu) - 0.1}]
      set right [expr {[$shape xMax] / double($dbu) + 0.1}]
      if {$right < $palette_start} continue
      exclude_io_pin_region -region top:[format %.3f $left]-[format %.3f $right]
    }
  }
}
