set core_clock clk_e1
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] clock_mux.tcl]

# e1 rate, with scan_en and test_mode left free so that shift paths get hold repair
set_case_analysis 0 [get_ports rate_sel]

# the t1 gate is held closed, as after a completed rate switch: neither clk_t1 nor its enable latch
# reaches the tree, while scan_clk, which passes the same gate (an AND-OR, clk_t1 and its enable at A1
# and A2), still does
lassign [source_gate clk_t1] idle_gate idle_pin
set_disable_timing -from A1 -to Y $idle_gate
set_disable_timing -from A2 -to Y $idle_gate

# the test muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -physically_exclusive -group scan_clk -group {clk_e1 clk_t1 clk_host clk_bp}

source [file join [file dirname [info script]] ports.tcl]

# scan ports, on the tester's clock
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 $scan_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] crossings.tcl]

# lock-up latches feed only scan data inputs between two trees, which scan_clk alone clocks together;
# functional clocks through them meet only on a scan_en that shift alone raises
set lockups [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__dlxtn_*"]
if {[llength $lockups]} {
    set_false_path -from [get_clocks {clk_e1 clk_t1 clk_host clk_bp}] \
        -through [get_pins -of_objects $lockups -filter "direction == output"]
}

# every sign-off mode holds test_mode by case analysis, so its reset and clock-select paths are never timed there
set_false_path -from [get_ports test_mode]
