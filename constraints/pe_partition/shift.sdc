# PE partition, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held high, so every scan flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives scan_in and samples scan_out through the top's chains, and the functional
# inputs still come from top registers. The functional 35% split is kept at the shift period,
# and so is the functional input minimum.
# Mean clock arrival helper, found beside the installed signoff command
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.35 * 10000}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.35 * 10000}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
