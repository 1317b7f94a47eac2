# Clock balance procedures for the trunk of either level (clock_trunk.tcl)
#
# A trunk node's branches are balanced with delay buffers in front of each early branch's root pin,
# until its mean arrival reaches the latest branch of the same node. The arrival that is balanced
# is the sum of the late one at SS and the early one at FF, so that a difference between the two
# corners' speeds is split between setup at SS and hold at FF.

set ::balance_buffer BUFx4_ASAP7_75t_L
set ::balance_tolerance 8.0
# What one BUFx4 in front of a root pin adds, SS plus FF, before a branch has measured its own
set ::balance_step 40.0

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
    if {![regexp "timing_type : $type;.*?values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
      utl::error FLW 937 "Clock balance: no $type in $library"
    }
    lappend values $value
  }
  return [mean $values]
}

# What a clock pin drives, through tree buffers: {flops gates partitions}, each a list of the
# sinks' clock pins. A gate's own flops, and what another trunk node drives, are not followed
# unless deep is set.
proc clock_below {pin {deep 0}} {
  set nets {}
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
      lappend nets [get_nets -of_objects $output]
    }
  }
  return [clock_below_nets $nets $deep]
}

# The same for the net of a clock port
proc clock_below_port {port {deep 0}} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [clock_below_nets [get_nets [$net getName]] $deep]
}

proc clock_below_nets {work deep} {
  set flops {}
  set gates {}
  set partitions {}
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set ref [get_property $load_cell ref_name]
      set next {}
      if {$ref eq "pe_partition"} {
        lappend partitions $load
      } elseif {[string match ICG* $ref]} {
        if {[get_property $load lib_pin_name] ne "CLK"} continue
        lappend gates $load
        if {$deep} {
          set next [get_pins -of_objects $load_cell -filter "direction == output"]
        }
      } elseif {[regexp {^clk_(core|ungated|port|group_[0-9]+)$} [get_full_name $load_cell]]} {
        # Another node of the trunk, followed only for its flops
        if {$deep} {
          set next [get_pins -of_objects $load_cell -filter "direction == output"]
        }
      } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
        set next [get_pins -of_objects $load_cell -filter "direction == output"]
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend flops $load
      }
      foreach output $next {
        # A dummy load of the tree has no net on its output.
        if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
          lappend work [get_nets -of_objects $output]
        }
      }
    }
  }
  return [list $flops $gates $partitions]
}

# Every flop below a pin, gated or not
proc flops_below {pin} {
  return [lindex [clock_below $pin 1] 0]
}

proc branch_arrival {pins offset} {
  return [expr {[mean [lmap pin $pins {clock_sum $pin}]] + $offset}]
}

set ::balance_index 0
set ::balance_added 0

# Delay buffers in front of each early branch's root pin; a branch is {name root flops offset}
proc balance_node {node branches} {
  set balance_buffer $::balance_buffer
  set balance_tolerance $::balance_tolerance
  estimate_parasitics -placement
  set target 0.0
  foreach branch $branches {
    lassign $branch name root pins offset
    set target [expr {max($target, [branch_arrival $pins $offset])}]
  }
  utl::info FLW 931 [format "Clock balance: %s, %d branches, latest at %.1f ps SS plus FF" \
    $node [llength $branches] $target]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach branch $branches {
    lassign $branch name root pins offset
    set before [branch_arrival $pins $offset]
    set arrival $before
    # One buffer adds about its step; a branch gets one only where that brings it nearer the
    # target, so that a branch a little early is not pushed far past the latest one.
    set step $::balance_step
    set count 0
    while {$target - $arrival > max($balance_tolerance, $step / 2.0) && $count < 24} {
      set wanted [expr {max(1, int(round(($target - $arrival) / $step)))}]
      set box [[sta::sta_to_db_pin $root] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      for {set buffer 0} {$buffer < $wanted} {incr buffer} {
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_full_name $root] -location [list $x $y] \
          -buffer_name clock_balance_$::balance_index -net_name clock_balance_$::balance_index
        incr ::balance_index
        incr count
      }
      estimate_parasitics -placement
      set now [branch_arrival $pins $offset]
      set step [expr {max(1.0, ($now - $arrival) / $wanted)}]
      set arrival $now
    }
    if {$count} {
      incr ::balance_added $count
      utl::info FLW 932 [format "Clock balance: %s from %.1f to %.1f ps SS plus FF with %d buffers" \
        $name $before $arrival $count]
    }
  }
}

# The gates of each clk_group_* buffer, balanced among themselves
proc balance_groups {} {
  set groups {}
  foreach cell [get_cells -quiet clk_group_*] {
    set group [get_full_name $cell]
    lassign [clock_below [get_pins $group/A]] flops gates partitions
    if {[llength $flops] || [llength $partitions]} {
      utl::error FLW 939 "Clock balance: $group drives flops or partitions besides its gates"
    }
    set branches {}
    foreach gate $gates {
      lappend branches [list [get_full_name [get_cells -of_objects $gate]] $gate [flops_below $gate] 0.0]
    }
    balance_node $group $branches
    lappend groups $group
  }
  return $groups
}

# The branches below a trunk buffer's input pin (or the clock net at a port): the gate groups, the
# single gates and the ungated flops' buffer, each as {name root flops offset}
proc trunk_branches {groups gates ungated} {
  set branches {}
  foreach group $groups {
    lappend branches [list $group [get_pins $group/A] [flops_below [get_pins $group/A]] 0.0]
  }
  foreach gate $gates {
    lappend branches [list [get_full_name [get_cells -of_objects $gate]] $gate [flops_below $gate] 0.0]
  }
  lappend branches [list $ungated [get_pins $ungated/A] [flops_below [get_pins $ungated/A]] 0.0]
  return $branches
}
