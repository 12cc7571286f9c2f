# flat timing of the routed block on the hand-off constraints, as checks/handoff/flat_timing.tcl times it,
# but first with the arcs from pins that case analysis holds kept, as the sign-off command keeps them, then
# with them cut: port slacks of both and the shift of the clock arrival at every register clock pin
source [file join [file dirname [info script]] .. checks handoff flat_timing_procs.tcl]

set_thread_count $::env(HELD_THREADS)
foreach lef $::env(HELD_LEFS) { read_lef $lef }
foreach lib $::env(HELD_LIBS) { read_liberty $lib }
read_def $::env(HELD_DEF)
read_sdc $::env(HELD_SDC)
set parasitics $::env(HELD_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
read_spef $parasitics
set folder $::env(HELD_OUT)

# early and late arrival of each clock's rising edge at every register clock pin, derated
proc arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        with_output_to_variable text [list report_arrival -digits 6 [sta::get_port_pin_error pin $name]]
        foreach line [split [string trim $text] \n] {
            if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> clock early late]} {
                dict set found $name $clock [list $early $late]
            }
        }
    }
    return $found
}

report_checks -path_delay max -format end -group_path_count 1 > /dev/null
write_port_slacks $folder/kept.tsv
set kept [arrivals]

set cut [cut_held_arcs]
report_checks -path_delay max -format end -group_path_count 1 > /dev/null
write_port_slacks $folder/cut.tsv
set cut_arrivals [arrivals]

# the late shift is kept minus cut; pins whose shift rounds to the same picosecond are counted together
set channel [open $folder/arrivals.tsv w]
puts $channel "pin\tclock\tearly_kept\tlate_kept\tearly_cut\tlate_cut"
dict for {name clocks} $kept {
    dict for {clock times} $clocks {
        if {![dict exists $cut_arrivals $name $clock]} continue
        set other [dict get $cut_arrivals $name $clock]
        puts $channel [join [list $name $clock {*}$times {*}$other] \t]
        set shift [expr {round(1000 * ([lindex $times 1] - [lindex $other 1]))}]
        dict incr shifts($clock) $shift
        set early [expr {1000 * ([lindex $times 0] - [lindex $other 0])}]
        if {![info exists widest($clock)] || abs($early) > abs($widest($clock))} { set widest($clock) $early }
    }
}
close $channel
puts "held arcs: $cut arcs from held pins cut for the second timing"
foreach clock [lsort [array names shifts]] {
    set counts {}
    foreach shift [lsort -integer [dict keys $shifts($clock)]] { lappend counts "$shift ps: [dict get $shifts($clock) $shift]" }
    puts "held arcs: $clock late arrival kept minus cut, register clock pins by shift: [join $counts {, }];\
        largest early shift [format %.1f $widest($clock)] ps"
}
