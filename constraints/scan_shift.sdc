source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] clock_mux.tcl]

# shift mode, every register but the clock mux synchronizers on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the timer does not cut a mux input by the select's constant, so the functional inputs of the clk_host and
# clk_bp test muxes and the clk_t1 input of the core clock mux's t1 gate (an AND-OR) are cut here;
# test_mode at 1 holds the e1 gate's output
foreach {mux input} [test_mux_inputs functional] { set_disable_timing -from $input -to X $mux }
set_disable_timing -from A1 -to Y [get_cells u_clk_rst.u_core_clock_mux.u_gate_t1]

# every port on the tester's clock
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]

# rate_sel and the core reset also reach the clock mux synchronizers, which keep their source clocks;
# the bound holds the tester's 10 ns outside the block and 10 ns inside
set mux_inputs [get_ports {rate_sel rst_core_n}]
set_max_delay 20.0 -ignore_clock_latency -from $mux_inputs -to [get_clocks {clk_e1 clk_t1}]
set_false_path -hold -from $mux_inputs -to [get_clocks {clk_e1 clk_t1}]

# each source's rate_sel synchronizer holds off the other's first stage
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_e1] -to [get_clocks clk_t1]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_t1] -to [get_clocks clk_e1]
set_false_path -hold -from [get_clocks clk_e1] -to [get_clocks clk_t1]
set_false_path -hold -from [get_clocks clk_t1] -to [get_clocks clk_e1]
