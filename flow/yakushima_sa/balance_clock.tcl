# Clock balance of the core clock after the tree is built
# The tree builder leaves each clock gate's branch and each partition pin where its own estimate
# puts them, which was up to 190 ps early at SS against the ungated flops. Every branch that is
# early gets buffers in front of its root pin until its mean arrival reaches the latest branch's.
# A partition counts with its insertion delay from the view, so that its flops line up with the
# spine flops that talk to it.
#
# The arrival that is balanced is the sum of the late one at SS and the early one at FF. The top's
# buffers speed up more from SS to FF than the partition's tree, so a partition balanced at SS
# alone was clocked 57 ps late at FF, and every bit of the palette bus took hold buffers. The sum
# splits that difference between setup at SS and hold at FF.

set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 12.0

proc clock_sum {pin} {
  return [expr {[get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Partition insertion, the mean of the view's shortest and longest tree path
proc view_insertion {library} {
  set text [exec cat $library]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;.*?values\\(\"(\[-0-9.\]+)\"" $text -> value
    lappend values $value
  }
  return [mean $values]
}

# Clock gate that drives a flop's clock pin, through tree buffers; "" for an ungated flop
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
}

# Input pins of the tree buffers above a clock pin, nearest first
proc tree_inputs {pin} {
  set inputs {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $inputs
    }
    set input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
    if {$input eq ""} {
      return $inputs
    }
    lappend inputs [get_full_name $input]
    set net [get_nets -of_objects $input]
  }
}

# The ungated flops share a register tree that the tree builder delays towards the partitions on
# its own. Its root is the nearest tree buffer above every ungated flop and above nothing else.
proc ungated_root {pins others} {
  set common [tree_inputs [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] {
    set inputs [tree_inputs $pin]
    set kept {}
    foreach input $common {
      if {$input in $inputs} {
        lappend kept $input
      }
    }
    set common $kept
  }
  set shared [dict create]
  foreach pin $others {
    foreach input [tree_inputs $pin] {
      dict set shared $input 1
    }
  }
  foreach input $common {
    if {![dict exists $shared $input]} {
      return [get_pins $input]
    }
  }
  return ""
}

# Branches of clk: each gate's flops, the ungated flops, and each partition
set partition_insertion [expr {[view_insertion $::env(PARTITION_SLOW_LIB)] + [view_insertion $::env(PARTITION_FAST_LIB)]}]
set clk_sinks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
set members [dict create]
foreach pin $clk_sinks {
  if {[get_property [get_property $pin clocks] full_name] ne "clk"} continue
  dict lappend members [gate_of $pin] $pin
}

proc branch_arrival {name pins offset} {
  return [expr {[mean [lmap pin $pins {clock_sum $pin}]] + $offset}]
}

set branches {}
dict for {gate pins} $members {
  if {$gate eq ""} {
    lappend branches [list ungated {} $pins 0.0]
  } else {
    lappend branches [list $gate [get_pins $gate/CLK] $pins 0.0]
  }
}
foreach partition [get_cells -filter "ref_name == pe_partition" *] {
  set pin [get_pins [get_full_name $partition]/clk]
  lappend branches [list [get_full_name $partition] $pin $pin $partition_insertion]
}

set others {}
foreach branch $branches {
  lassign $branch name root pins offset
  if {$name eq "ungated"} {
    set ungated_pins $pins
  } else {
    lappend others $root
  }
}
set ungated_root [ungated_root $ungated_pins $others]
if {$ungated_root eq ""} {
  utl::warn FLW 934 "Clock balance: the ungated flops share no tree buffer of their own."
} else {
  utl::info FLW 935 "Clock balance: ungated flops from [get_full_name $ungated_root]"
  set branches [lmap branch $branches {
    expr {[lindex $branch 0] eq "ungated" ? [lreplace $branch 1 1 $ungated_root] : $branch}
  }]
}

estimate_parasitics -placement
set target 0.0
foreach branch $branches {
  lassign $branch name root pins offset
  set target [expr {max($target, [branch_arrival $name $pins $offset])}]
}
utl::info FLW 931 [format "Clock balance: latest branch at %.1f ps SS plus FF, partition insertion %.1f ps" \
  $target $partition_insertion]

# Delay buffers in front of each early branch's root pin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added 0
set index 0
foreach branch $branches {
  lassign $branch name root pins offset
  if {$root eq ""} continue
  set before [branch_arrival $name $pins $offset]
  set arrival $before
  set step 0.0
  set count 0
  while {$arrival < $target - $balance_tolerance && $count < 24} {
    set wanted 1
    if {$step > 1.0} {
      set wanted [expr {max(1, int(($target - $arrival) / $step))}]
    }
    set box [[sta::sta_to_db_pin $root] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    for {set buffer 0} {$buffer < $wanted} {incr buffer} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_full_name $root] -location [list $x $y] \
        -buffer_name clock_balance_$index -net_name clock_balance_$index
      incr index
      incr count
    }
    estimate_parasitics -placement
    set now [branch_arrival $name $pins $offset]
    set step [expr {($now - $arrival) / $wanted}]
    set arrival $now
  }
  if {$count} {
    incr added $count
    utl::info FLW 932 [format "Clock balance: %s from %.1f to %.1f ps SS plus FF with %d buffers" $name $before $arrival $count]
  }
}
utl::info FLW 933 "Clock balance: $added buffers in all."
