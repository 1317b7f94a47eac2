# Clock trunk of the core clock, built before the tree (doc/specification.rst, "Clock plan")
#
# Before the tree, the clk port drives every sink of the core clock on one net: the sixteen
# partition clock pins, the clock gates and the ungated flops. The tree builder then balances all of
# them as leaves of one tree, so that two neighbor stages of a shift register, each behind its own
# gate, share only the root buffer, and the port registers share nothing below the root with the
# gated register that the port budgets count from. Here the trunk of the plan is built from a query
# of the netlist, each buffer at the middle of its loads:
#
#   clk port -> clk_root, beside the pin
#   clk_root -> clk_part_a -> clk_part_b0, b1 -> clk_part_c0 to c3 -> the partition clock pins,
#               a balanced tree up the spine with one leaf for each pair of columns
#            -> clk_core -> one buffer for each shift register's gates (clk_group_*), the single
#               gates, clk_port, which drives the registers that capture the core inputs, and
#               clk_ungated, which drives every other ungated flop of clk
#
# The tree builder then builds only the leaf nets: those of clk_ungated and clk_port, the output of every clock gate,
# and the hclk tree (CTS_ARGS with -clk_nets). balance_clock.tcl pads each trunk node as a whole
# after the tree. A shift register's gates are the gates whose instance names differ only in a
# generate index (g_stage_gate[1] to [15], g_index_beat[0] to [4], g_palette_beat[0] and [1]).

# Masters outside CTS_BUF_LIST, so that the tree builder's own buffers and the trunk stay apart
set trunk_buffer BUFx16f_ASAP7_75t_L
set group_buffer BUFx6f_ASAP7_75t_L

proc ::trunk_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $units}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $units}]]
}

# insert_buffer appends a number to the names that it is given; the trunk keeps the plan's names,
# the buffer's for the instance and NAME_net for the net that it drives. A net named as its
# instance comes twice in the SPEF's name map, and sign-off then found no parasitics on the 14
# trunk nets of T18.
proc ::trunk_buffer {cell pins name {location ""}} {
  if {$location eq ""} {
    set location [::trunk_centre $pins]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  [[$inst findITerm Y] getNet] rename ${name}_net
  $inst rename $name
  $inst setPlacementStatus PLACED
  return [get_pins $name/A]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clk_port [$block findBTerm clk]
set clk_net [get_nets [[$clk_port getNet] getName]]
set partition_pins {}
set gate_pins {}
set flop_pins {}
foreach pin [get_pins -of_objects $clk_net -filter "direction == input"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "pe_partition"} {
    lappend partition_pins $pin
  } elseif {[string match ICG* $ref]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {[llength $partition_pins] != 16 || ![llength $gate_pins] || ![llength $flop_pins]} {
  utl::error FLW 990 "Clock trunk: the clk net drives [llength $partition_pins] partition pins, [llength $gate_pins] gates and [llength $flop_pins] other sinks, not 16 partitions, gates and flops; was it buffered already?"
}

# Gates by shift register: the instance name with its generate indices taken out
set groups [dict create]
foreach pin $gate_pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} key
  dict lappend groups $key $pin
}

set core_loads {}
set index 0
dict for {key pins} $groups {
  if {[llength $pins] < 2} {
    lappend core_loads {*}$pins
    continue
  }
  lappend core_loads [::trunk_buffer $group_buffer $pins clk_group_$index]
  utl::info FLW 991 "Clock trunk: clk_group_$index drives the [llength $pins] gates $key"
  incr index
}
# The input port registers: a node of their own, so that their tree along the south strip is balanced
# on its own, and balance_clock.tcl can clock them a little ahead of the other flops
set core_inputs [get_ports {act_valid act_data* idx_valid idx_data* pal_valid pal_data* out_credit}]
set port_cells [dict create]
foreach path [find_timing_paths -from $core_inputs -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
set port_pins {}
set other_pins {}
foreach pin $flop_pins {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {![llength $port_pins]} {
  utl::error FLW 994 "Clock trunk: no ungated register captures a core input"
}
set flop_pins $other_pins
lappend core_loads [::trunk_buffer $trunk_buffer $port_pins clk_port]
lappend core_loads [::trunk_buffer $trunk_buffer $flop_pins clk_ungated]
set core [::trunk_buffer $trunk_buffer $core_loads clk_core]

# Partition tree: pins by column from south to north, a leaf for each pair of columns
set by_height [lsort -real -index 1 [lmap pin $partition_pins {
  list $pin [lindex [::trunk_centre [list $pin]] 1]
}]]
set level {}
for {set pair 0} {$pair < 4} {incr pair} {
  set pins [lmap entry [lrange $by_height [expr {4 * $pair}] [expr {4 * $pair + 3}]] {lindex $entry 0}]
  lappend level [::trunk_buffer $trunk_buffer $pins clk_part_c$pair]
}
set b0 [::trunk_buffer $trunk_buffer [lrange $level 0 1] clk_part_b0]
set b1 [::trunk_buffer $trunk_buffer [lrange $level 2 3] clk_part_b1]
set partitions [::trunk_buffer $trunk_buffer [list $b0 $b1] clk_part_a]

# Root beside the clk pin, a site's height inside the core
set box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set root_y [expr {[[$block getCoreArea] yMin] / double($units) + 1.08}]
::trunk_buffer $trunk_buffer [list $partitions $core] clk_root [list $root_x $root_y]
utl::info FLW 992 "Clock trunk: clk_root drives the partition tree (16 pins) and clk_core; clk_core drives $index gate groups, [expr {[llength $core_loads] - $index - 2}] single gates, clk_port ([llength $port_pins] input port registers) and clk_ungated ([llength $flop_pins] flops)"

# The tree builder builds only the leaf nets: clk_ungated, every gate's output and the hclk tree.
set leaf_nets [list clk_ungated_net clk_port_net [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend leaf_nets [$net getName]
  }
}
# The tree builder splits -clk_nets at spaces and looks each name up as the database spells it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $leaf_nets " "]]
utl::info FLW 993 "Clock trunk: the tree builder builds [llength $leaf_nets] leaf nets"
