# PE partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Held low in this mode. The flow sets FLOW_SCAN_EN_FREE and leaves it free, so that hold is
  # repaired on the shift paths and the registers behind the clock gates stay timed.
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every input except east_bank and west_sum is launched by a top register at the spine (skew
# launch, broadcast or reset retiming registers). east_bank is a strap, and west_sum comes straight
# from the west partition's sum_out register (0 in the west bank). Every output is caught by a top
# register or by the east partition's west_sum register one cycle later. The farthest partition is
# about 225 um up the spine from the foot, so the top needs clock-to-output plus a buffered spine
# run, about 300 ps at SS. Both directions get 35% of the period (311 ps) outside, which leaves the
# partition 551 ps after uncertainty for its port fan-out and the wire to the first or from the
# last register.
# Every input minimum is 20 ps, the clock-to-output of the fastest flop the top can launch from
# (SLVT SDFHx1 or DFFHQNx1 at FF, lightly loaded and early-derated). The top balances its launch
# registers to this block's mean arrival, so it can always deliver that much. A zero minimum put
# about four hold buffers on every palette bit, in each of the sixteen copies. Output minimums
# stay at zero.
# Mean clock arrival helper, found beside the installed signoff command
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.35 * 889}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.35 * 889}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
