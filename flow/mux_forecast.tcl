source [file join [file dirname [info script]] common.tcl]

# rise and fall of clk_e1 at the clock mux output at one corner, on a stage's placement estimate or on
# given parasitics; one corner a session, so that no other corner's delays reach these arrivals
set corner $::env(MUX_CORNER)
set stage $::env(MUX_STAGE)
read_liberty $::env(MUX_LIB)
foreach lib [glob $::kit/sky130_sram_*_TT_*.lib] { read_liberty $lib }
read_db $::run/$stage.odb

set mux_prefix u_clk_rst.u_core_clock_mux
set pins [dict create port [get_ports clk_e1] first [get_pins $mux_prefix.u_port_e1/A] gate [get_pins $mux_prefix.u_gate_e1/B] \
    output [get_pins $mux_prefix.u_combine/Y] root [get_pins $mux_prefix.u_root/X]]

# late arrivals at a pin: "rise fall", each from the source edge that gives that pin's edge of the same
# direction behind an even number of inversions
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[info exists ::env(MUX_DEBUG)]} { puts "[get_full_name $pin]\n$text" }
    set found {}
    foreach line [split [string trim $text] "\n"] {
        # unclocked data arrivals, from inputs without a clock, have no clock in front; the timer's
        # warnings of its first update land in the same text
        if {[regexp {^\s*r \S+ f \S+$} $line] || [regexp {^\[(WARNING|INFO) } $line]} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge - rise - fall]} {
            error "mux forecast: unread arrival line at [get_full_name $pin]: $line"
        }
        if {$clock ne "clk_e1"} continue
        set value [expr {$rise ne "---" ? $rise : $fall}]
        dict set found [expr {$edge eq "^" ? "rise" : "fall"}] $value
    }
    if {[dict size $found] != 2} { error "mux forecast: no rise and fall arrival of clk_e1 at [get_full_name $pin]" }
    return $found
}

# the port as the constraints drive it, or as an ideal edge, which the timed simulation applies
set port_model $::env(MUX_PORT)
if {$port_model eq "constraints"} {
    read_sdc constraints/func_e1.sdc
} else {
    create_clock -name clk_e1 -period 12.207 [get_ports clk_e1]
    set_input_transition 0 [get_ports clk_e1]
}
set_propagated_clock [all_clocks]
unset_timing_derate
set_disable_timing -from GATE_N [get_cells $mux_prefix.u_hold_*]
if {[info exists ::env(MUX_SPEF)]} {
    read_spef $::env(MUX_SPEF)
} else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
}

set file [open $::reports/mux_forecast_${corner}_$port_model.tsv w]
puts $file [join {corner port point rise fall difference high low} \t]
set half [expr {[get_property [get_clocks clk_e1] period] / 2.0}]
dict for {point pin} $pins {
    set edges [arrivals $pin]
    set rise [dict get $edges rise]
    set fall [expr {[dict get $edges fall] - $half}]
    set high [expr {$half + $fall - $rise}]
    puts $file [join [list $corner $port_model $point [format %.4f $rise] [format %.4f $fall] \
        [format %.4f [expr {$fall - $rise}]] [format %.4f $high] [format %.4f [expr {2 * $half - $high}]]] \t]
}
close $file

# the loads of the e1 stages: wire and pin capacitance of each stage's output net
set file [open $::reports/mux_loads_${corner}_$port_model.tsv w]
puts $file [join {corner stage cell wire_ff pins_ff} \t]
foreach stage {u_port_e1 u_source_e1 u_gate_e1 u_combine} {
    set pin [get_pins -of_objects [get_cells $mux_prefix.$stage] -filter "direction == output"]
    with_output_to_variable text [list report_net -digits 6 [get_nets -of_objects $pin]]
    if {![regexp {Pin capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> pins_low pins_high] ||
        ![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> wire_low wire_high]} {
        error "mux forecast: no capacitance of the net of [get_full_name $pin]"
    }
    puts $file [join [list $corner $stage [get_property [get_cells $mux_prefix.$stage] ref_name] \
        [format %.2f [expr {$wire_low * 1000}]] [format %.2f [expr {$pins_low * 1000}]]] \t]
}
close $file
