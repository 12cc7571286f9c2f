set mode $::env(CHECK_MODE)
set folder $::env(CHECK_FOLDER)
set parasitics $::env(CHECK_PARASITICS)
set_thread_count $::env(CHECK_THREADS)

# layout, views and parasitics
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

# OpenROAD's reader takes the hierarchy divider from the timer, not from the file
set divided [expr {[info commands sta::set_path_divider] ne ""}]
if {$divided} { sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1] }
read_spef $parasitics
if {$divided} { sta::set_path_divider / }

# drivers that the parasitics leave out, wholly or in part; open outputs, ties and unused macro pins
# are among them, so only the clock mux and the core_clk tree are checked against the list
set unannotated {}
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} continue
    dict set unannotated [string trim $line] 1
}
proc require_parasitics {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || ![llength $net]} return
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} return
    if {[dict exists $::unannotated [get_full_name $pin]]} {
        puts stderr "check: the net that [get_full_name $pin] drives lacks parasitics"
        exit 1
    }
}

set combine [get_pins -quiet u_clk_rst.u_core_clock_mux.u_combine/Y]
if {![llength $combine]} {
    puts stderr "check: no clock mux output u_clk_rst.u_core_clock_mux.u_combine/Y"
    exit 1
}

# the mux cells named by the make target; the enable latches are those with a GATE_N pin
set latches {}
foreach name $::env(CHECK_MUX_CELLS) {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        puts stderr "check: no clock mux cell $name"
        exit 1
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { require_parasitics $pin }
    if {[llength [get_pins -quiet $name/GATE_N]]} { lappend latches $cell }
}
if {![llength $latches]} {
    puts stderr "check: no enable latch among the clock mux cells $::env(CHECK_MUX_CELLS)"
    exit 1
}

# the delays are written before any constraint is read, because the mode constraints disable the idle
# source gate and hold pins by case analysis, and the file must time both source gates
if {[info exists ::env(CHECK_SDF)]} {
    puts "check: delays"
    write_sdf -divider . -digits 4 {*}$::env(CHECK_SDF_OPTIONS) $::env(CHECK_SDF).part
    file rename -force $::env(CHECK_SDF).part $::env(CHECK_SDF)
}

puts "check: constraints of $mode"
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# arrivals without the derates, which are margins of the setup and hold checks and not delays
unset_timing_derate

# the enable latches' opening edge reaches the mux output only when an enable changes, so their
# gate-to-output arcs are cut here, or the source's falling edge would arrive through them
set_disable_timing -from GATE_N $latches
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# late arrivals at a pin for one clock: "rise fall", each from the source edge of the same direction
proc arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge - rise - fall]} {
            puts stderr "check: unread arrival line at [get_full_name $pin]: $line"
            exit 1
        }
        if {$name ne $clock} continue
        if {$edge eq "^" && $rise ne "---"} { dict set found rise $rise }
        if {$edge eq "v" && $fall ne "---"} { dict set found fall $fall }
    }
    return $found
}

set clock [expr {$mode eq "func_t1" ? "clk_t1" : "clk_e1"}]
set period [get_property [get_clocks $clock] period]
set mux [arrivals $combine $clock]
if {![dict exists $mux rise] || ![dict exists $mux fall]} {
    puts stderr "check: no rise and fall arrival of $clock at the clock mux output"
    exit 1
}
report_path -max -format full_clock_expanded -digits 4 $combine rise > $folder/mux_$mode.rpt
report_path -max -format full_clock_expanded -digits 4 $combine fall >> $folder/mux_$mode.rpt

set file [open $folder/mux_$mode.tsv w]
puts $file [join {mode clock period rise fall high low} "\t"]
set high [expr {[dict get $mux fall] - [dict get $mux rise]}]
puts $file [join [list $mode $clock $period [dict get $mux rise] [dict get $mux fall] \
    [format %.6f $high] [format %.6f [expr {$period - $high}]]] "\t"]
close $file

if {$mode ne "func_e1"} { exit }

puts "check: core_clk sinks"
# register clock pins behind the mux output, walked through every other cell; the walk ends at macros
# and at clock gates, because a gated sink's phases span the cycles that its gate holds closed
set sinks {}
set visited {}
set nets [get_nets -of_objects $combine]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set master [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster]
        if {[$master isBlock]} continue
        if {[string match {*dlclkp_*} [get_property $instance ref_name]]} continue
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
            continue
        }
        foreach out [get_pins -of_objects $instance -filter "direction == output"] {
            require_parasitics $out
            set next [get_nets -quiet -of_objects $out]
            if {$next ne "NULL" && [llength $next]} { lappend nets {*}$next }
        }
    }
}
if {![llength $sinks]} {
    puts stderr "check: no register clock pin behind the clock mux output"
    exit 1
}

set file [open $folder/sinks.tsv.part w]
puts $file [join {pin rise fall} "\t"]
foreach pin $sinks {
    set found [arrivals $pin $clock]
    if {![dict exists $found rise]} continue
    puts $file [join [list [get_full_name $pin] [dict get $found rise] \
        [expr {[dict exists $found fall] ? [dict get $found fall] : ""}]] "\t"]
}
close $file
file rename -force $folder/sinks.tsv.part $folder/sinks.tsv
puts "check: [llength $sinks] sinks"
