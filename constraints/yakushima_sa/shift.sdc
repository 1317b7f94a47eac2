# Yakushima-SA top, scan shift mode (ps, fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Held high, so every scan flop takes SI, every clock gate is open and scan controls the core reset
# around its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Mean clock arrival helper, found beside the installed signoff command
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 15 shift on clk and chain 16 on hclk. The tester takes a fifth of the period each way.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[16]}]

# Functional ports
# The neighbor and the fabric keep their registers during shift, at the same fifth of the period.
set core_inputs [get_ports {act_valid act_data* idx_valid idx_data* pal_valid pal_data* out_credit}]
set core_outputs [get_ports {act_ready idx_ready pal_ready out_valid out_data*}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 2000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Crossings between hclk and clk
# Each chain stays in its own clock, so no shift path crosses. The synchronizers' functional paths
# stay bounded as in functional mode, at the shift period, and hold between the clocks is dropped.
set_max_delay 10000 -from [get_clocks hclk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -from [get_clocks clk] -to [get_clocks hclk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Core reset
# With test_mode high, rst_n reaches the core around its synchronizer as a plain input from the
# tester, and also still clears the synchronizer itself. Both are bounded to the shift period.
set_max_delay 10000 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
