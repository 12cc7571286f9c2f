source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] clock_mux.tcl]

# the test muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan enable is held low outside shift
set_case_analysis 0 [get_ports scan_en]
# rate_sel selects this mode's source clock
set_case_analysis $rate_select [get_ports rate_sel]

# the timer does not cut a mux input by the select's constant, so the scan_clk inputs of the clk_host and
# clk_bp test muxes and of the core clock mux's t1 gate (an AND-OR) are cut here
foreach {mux input} [test_mux_inputs scan] { set_disable_timing -from $input -to X $mux }
set_disable_timing -from B1 -to Y [get_cells u_clk_rst.u_core_clock_mux.u_gate_t1]

# the other source's gate is held closed, as after a completed rate switch: its enable latch holds 0, so
# the gate's output stays at 1, and neither its clock nor its latch reaches the tree; the switch itself
# is simulated on the netlist (ten rate switches)
set idle_clock [expr {$core_clock eq "clk_e1" ? "clk_t1" : "clk_e1"}]
lassign [source_gate $idle_clock] idle_gate idle_pin
set_disable_timing $idle_gate

source [file join [file dirname [info script]] ports.tcl]

# scan ports, on the tester's clock
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# scan data is never selected while scan_en is low, but the kit's scan flops check it all the same,
# so scan_in keeps a bound of the tester's 10 ns outside the block and 10 ns inside
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

set lockups [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__dlxtn_*"]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    # lock-up latches carry a chain from one clock tree to the next, which only shift uses
    set_max_delay 10.0 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

source [file join [file dirname [info script]] crossings.tcl]
