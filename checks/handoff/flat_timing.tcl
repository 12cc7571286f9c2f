# flat timing of the routed block at one corner and mode, with every port delay at zero on its clock
source [file join [file dirname [info script]] flat_timing_procs.tcl]

set_thread_count $::env(CHECK_THREADS)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# the reader takes the hierarchy divider from the timer, not from the file
set parasitics $::env(CHECK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
read_spef $parasitics

# a driver without parasitics stops the session if its net has a load, since antenna repair and the
# srams leave open outputs, which carry nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open 0
set faults {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend faults "$name: not found"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$loads} { lappend faults "$name: $loads loads" } else { incr open }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation] || [llength $faults]} {
    error "flat timing: parasitics do not cover the layout\n[join [lrange $faults 0 9] \n]"
}
puts "flat timing: $open unannotated drivers with no load"

# arcs from held pins are disabled. Kept, the slow test_mode net at the core clock mux widens the scan_clk
# latency of every core register by about 28 ps late and 15 ps early at ss
set cut [cut_held_arcs]
if {$cut == 0 && ![catch {exec grep -q {^set_case_analysis} $::env(CHECK_SDC)}]} {
    error "flat timing: case analysis holds pins, but no arc from a held pin was found"
}
puts "flat timing: $cut arcs from pins held by case analysis cut"

write_port_slacks $::env(CHECK_OUT)
