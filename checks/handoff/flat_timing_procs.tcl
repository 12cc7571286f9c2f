# arcs from pins that case analysis holds, disabled as the layout tool's timer, which writes the models,
# leaves them out; OpenSTA still takes their slew. returns how many were cut
proc cut_held_arcs {} {
    set cut 0
    foreach edge [sta::disabled_edges_sorted] {
        if {![$edge is_disabled_constant] || [$edge role] ne "combinational"} continue
        set from [[$edge from] pin]
        if {[sta::pin_sim_logic_value $from] ni {0 1}} continue
        set to [[$edge to] pin]
        set_disable_timing -from [get_property $from lib_pin_name] -to [get_property $to lib_pin_name] \
            [get_cells -of_objects $from]
        incr cut
    }
    return $cut
}

# each port's worst setup and hold slack; the timer gives a slack of 0 to a port without paths, so such a
# port is looked up and written as untimed
proc write_port_slacks {file} {
    set channel [open $file w]
    puts $channel "port\tdirection\tslack_max\tslack_min"
    foreach port [concat [all_inputs] [all_outputs]] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set slack [get_property $port slack_$delay]
            if {$slack == 0 && ![llength [find_timing_paths $side $port -path_delay $delay]]} { set slack untimed }
            lappend slacks $slack
        }
        puts $channel [join [list [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
    }
    close $channel
}
