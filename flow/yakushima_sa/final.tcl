# Final stage: M8 and M9 resistance
# The platform leaves M8 and M9 at zero resistance, which stops the drop analysis, so they get the
# kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Timing ECO on the routed wires
# It repairs only when the extracted top misses setup or hold within its hold margin, and then
# routes again. On T4 B it mended the one hold miss that sign-off reported (-12.4 to +15.4 ps in
# its own extraction) and routed clean.
#
# The hold repair after the tree gives some classes more margin as hold uncertainty on their capture
# clock pins (post_cts.tcl), and the stage's SDC carries it. The ECO repairs what sign-off sees, so
# the registers' pins go back to the SDC's 8 ps first: in T17 the routed ECO read the staging
# registers' 16 ps and the port registers' 41 ps and set out to repair -33.5 ps where sign-off's
# view was -5.4 ps.
set_clock_uncertainty -hold 8 [all_registers -clock_pins]
#
# The partitions' clock pins keep 34 ps. Sign-off reads a partition input's hold from the view, whose
# check is nominal and was written with an ideal clock edge at the pin; flat timing derates the
# partition's own tree late (about 10 ps of its 204 ps at FF), its input path early (3 ps), and
# sees the pin's real edge (100 to 116 ps at FF behind clk_part_c*), which slows the partition's
# first buffer. On T21 the worst spine path into a partition (u_act_network/west_tag to
# g_column[0].u_west/act_tag_q) read +17.4 ps at the top and -8.6 ps flat: 26 ps apart. 8 ps of
# uncertainty plus those 26 ps, repaired to the margin below, leaves flat timing at least the
# margin. On T21 at FF, 11 partition inputs lay under 32 ps at the top.
set_clock_uncertainty -hold 34 \
  [get_pins -of_objects [get_cells -filter "ref_name == pe_partition" *] -filter "name == clk"]
#
# Hold margin: the routed ECO repairs to 6 ps at its own extraction, which equalled sign-off's in T14
# (+2.2 ps at FF in both), so that sign-off reads at least 5 ps. At 0 ps (T14 to T18) it stopped at
# what it was asked: T18's ECO left 32 staging endpoints between 0.0 and 3 ps at FF. T13's router
# violations, the reason for 0 ps then, came from a route that stopped and started again from
# nothing (runs/t16_clock_trunk.rst), which the ECO's padding now prevents.
set ::env(ECO_HOLD_MARGIN) 6
set ::env(ECO_HOLD_DELAY_CELLS) HB4xp67_ASAP7_75t_R
#
# Far flops behind a leaf's wire repeater move to a nearer leaf in the same route, with the limit
# of the tree's own stage (post_cts.tcl).
set ::clock_far_limit_um 60
source flow/yakushima_sa/leaf_repeaters.tcl
source flow/common/eco_timing.tcl

# Threshold-voltage swaps on the routed wires
# The repair above sees both corners in one session, where the port budgets' reference register is
# picked for the two together; sign-off picks it at each corner alone. On T14 the flow read +11.3 ps
# of setup where sign-off read -16.6 ps on act_data[131], and hold at FF missed by 1.0 ps on two
# palette beats. A swap keeps the footprint and the pins, so nothing is routed again. Each corner
# is judged in a session of its own on this database's extraction: SS first, then FF with the SS
# swaps in, then SS again with both.
set vt_dir $::env(RESULTS_DIR)/vt_eco
file mkdir $vt_dir
write_db $vt_dir/routed.odb
set script [open $vt_dir/extract.tcl w]
puts $script "read_db $vt_dir/routed.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $vt_dir/routed.spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $vt_dir/extract.tcl \
  > $vt_dir/extract.log 2>@1

set all_swaps {}
foreach {corner pass} {slow 1 fast 2 slow 3} {
  set earlier $vt_dir/swaps_before_$pass.txt
  set stream [open $earlier w]
  foreach swap $all_swaps {
    puts $stream $swap
  }
  close $stream
  set library [expr {$corner eq "slow" ? $::env(PARTITION_SLOW_LIB) : $::env(PARTITION_FAST_LIB)}]
  exec env VT_ECO_CORNER=$corner VT_ECO_ODB=$vt_dir/routed.odb VT_ECO_SPEF=$vt_dir/routed.spef \
    VT_ECO_PARTITION_LIB=$library VT_ECO_SWAPS_IN=$earlier VT_ECO_SWAPS_OUT=$vt_dir/swaps_$pass.txt \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    flow/yakushima_sa/vt_eco_corner.tcl > $vt_dir/pass_$pass.log 2>@1
  foreach line [split [string trim [exec cat $vt_dir/swaps_$pass.txt]] "\n"] {
    if {$line ne ""} {
      lappend all_swaps $line
    }
  }
  utl::info FLW 973 "VT ECO pass $pass: [exec grep -h {FLW-0972} $vt_dir/pass_$pass.log]"
}

set block [ord::get_db_block]
foreach swap $all_swaps {
  lassign $swap name cell
  set master [[ord::get_db] findMaster $cell]
  [$block findInst $name] swapMaster $master
}
utl::info FLW 974 "VT ECO: [llength $all_swaps] cells swapped."
