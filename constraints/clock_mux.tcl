# input pins that a clock port reaches through buffers and inverters
proc clock_loads {port} {
    set loads {}
    set nets [get_nets $port]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                # the cell's nets other than this one; antenna repair leaves buffers with an open output
                foreach other [get_nets -of_objects $cell] {
                    if {$other ne "NULL" && [get_full_name $other] ne [get_full_name $net]} { lappend nets $other }
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return $loads
}

# the latch gate of the clock mux that a source clock port drives
proc source_gate {port} {
    set gates {}
    foreach pin [clock_loads $port] {
        set cell [get_cells -of_objects $pin]
        if {[string match sky130_fd_sc_hd__dlclkp_* [get_property $cell ref_name]]} { lappend gates $cell }
    }
    if {[llength $gates] != 1} {
        error "clock mux: $port drives [llength $gates] latch gates, expected one"
    }
    return [lindex $gates 0]
}

# the three test clock muxes, each with the data input that scan_clk drives or with its other one
proc test_mux_inputs {side} {
    set found {}
    foreach pin [clock_loads scan_clk] {
        set mux [get_cells -of_objects $pin]
        if {![string match sky130_fd_sc_hd__mux2_* [get_property $mux ref_name]]} continue
        set scan_input [get_property $pin name]
        set other_input [expr {$scan_input eq "A1" ? "A0" : "A1"}]
        lappend found $mux [expr {$side eq "scan" ? $scan_input : $other_input}]
    }
    if {[llength $found] != 6} {
        error "test clock muxes: scan_clk drives [expr {[llength $found] / 2}], expected three"
    }
    return $found
}
