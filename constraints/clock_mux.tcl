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

# the clock mux gate that a source clock port drives, with the input pin that the port reaches
proc source_gate {port} {
    set gates {}
    foreach pin [clock_loads $port] {
        set cell [get_cells -of_objects $pin]
        if {[string match sky130_fd_sc_hd__nand2_* [get_property $cell ref_name]]
            || [string match sky130_fd_sc_hd__a22oi_* [get_property $cell ref_name]]} {
            lappend gates $cell [get_property $pin lib_pin_name]
        }
    }
    if {[llength $gates] != 2} {
        error "clock mux: $port drives [expr {[llength $gates] / 2}] source gates, expected one"
    }
    return $gates
}

# the two test clock muxes of clk_host and clk_bp, each with the data input that scan_clk drives or with its other one
proc test_mux_inputs {side} {
    set found {}
    foreach pin [clock_loads scan_clk] {
        set mux [get_cells -of_objects $pin]
        if {![string match sky130_fd_sc_hd__mux2_* [get_property $mux ref_name]]} continue
        set scan_input [get_property $pin name]
        set other_input [expr {$scan_input eq "A1" ? "A0" : "A1"}]
        lappend found $mux [expr {$side eq "scan" ? $scan_input : $other_input}]
    }
    if {[llength $found] != 4} {
        error "test clock muxes: scan_clk drives [expr {[llength $found] / 2}], expected two"
    }
    return $found
}
