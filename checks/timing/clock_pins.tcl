# clock tree pins of one mode and corner, with their slews and the rising edge's arrival at the sinks

set mode $::env(CHECK_MODE)
set parasitics $::env(CHECK_PARASITICS)
set folder $::env(CHECK_FOLDER)
set_thread_count $::env(CHECK_THREADS)

# layout and views
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

puts "check: constraints"
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $folder/constraints.sdc

# parasitics
if {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    # the reader takes the hierarchy divider from the timer, not from the file
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
    sta::set_path_divider $divider
    read_spef $parasitics
}

# drivers that the parasitics leave out, wholly or in part
set unannotated {}
if {$parasitics ne "placement"} {
    with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} continue
        dict set unannotated [string trim $line] 1
    }
}

# timing update
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# the paths from the SRAM outputs with the simulation model's read delay in late timing, under the
# constraints' derates, as the flow's repairs time them: the worst path to each endpoint that they reach
puts "check: sram reads"
set sram_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set clock [get_pins [$inst getName]/clk$port]
        set data [get_pins [$inst getName]/dout$port*]
        if {[llength $clock] != 1 || [llength $data] != 32} {
            puts stderr "[$inst getName] has [llength $clock] clk$port pins and [llength $data] dout$port pins"
            exit 1
        }
        set_assigned_delay -cell -max -from $clock -to $data $::env(CHECK_SRAM_READ_DELAY)
        lappend sram_outputs {*}$data
    }
}
set file [open $folder/sram_reads.tsv.part w]
puts $file [join {endpoint startpoint slack} "\t"]
if {[llength $sram_outputs]} {
    foreach path [find_timing_paths -from $sram_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        puts $file [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
            [get_property $path slack]] "\t"]
    }
}
close $file
file rename -force $folder/sram_reads.tsv.part $folder/sram_reads.tsv

puts "check: trees"
# the tree of each clock source port, walked through every cell but registers and macros; a clock
# gate's clock pin is a sink as well, and the walk goes on through the gate to its registers
proc is_sink {pin} {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro]} { return 1 }
    return [get_property $pin is_register_clock]
}

proc is_gate_clock {pin} {
    set instance [get_cells -of_objects $pin]
    return [expr {[string match {*dlclkp_*} [get_property $instance ref_name]] && [get_property $pin lib_pin_name] eq "CLK"}]
}

array set kind {}
array set trees {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set root [get_full_name $port]
        if {[info exists seen($root)]} continue
        set seen($root) 1
        set kind($root) port
        set driven($root) 1
        lappend trees($root) $root
        # a port's net carries its name
        set nets [get_nets $root]
        set visited {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                lappend trees($name) $root
                if {[is_sink $pin]} {
                    set kind($name) sink
                    continue
                }
                set kind($name) [expr {[is_gate_clock $pin] ? "sink" : "input"}]
                foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    set out_name [get_full_name $out]
                    set kind($out_name) output
                    lappend trees($out_name) $root
                    # an unconnected output gives the string NULL for its net; a net without loads, such
                    # as the clock mux's spare load cells leave, has no parasitics and nothing to time
                    set net [get_nets -quiet -of_objects $out]
                    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                        set driven($out_name) 1
                        lappend nets {*}$net
                    }
                }
            }
        }
    }
}
if {![array size kind]} {
    puts stderr "no clock tree pins found"
    exit 1
}
foreach name [array names driven] {
    if {[dict exists $unannotated $name]} {
        puts stderr "the net that $name drives lacks parasitics"
        exit 1
    }
}

puts "check: [array size kind] pins"
# the latencies are of the late rising transition at a sink, from each edge of the source
foreach clock [all_clocks] {
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] edge_time([get_name $clock]^) edge_time([get_name $clock]v)
}
proc sink_latencies {name} {
    global edge_time
    set latencies {}
    with_output_to_variable text [list report_arrival -digits 6 [sta::get_port_pin_error pin $name]]
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late - -]} {
            puts stderr "unread arrival line at $name: $line"
            exit 1
        }
        if {$late ne "---"} { lappend latencies "$clock$edge=[format %.6f [expr {$late - $edge_time($clock$edge)}]]" }
    }
    if {![llength $latencies]} {
        puts stderr "no arrival at $name"
        exit 1
    }
    return [join $latencies ,]
}

set measured {}
foreach name [lsort [array names kind]] {
    set pin [sta::get_port_pin_error pin $name]
    if {$kind($name) eq "sink" && [llength [get_property $pin clocks]]} { lappend measured $name }
}
# with the constraints' derates, then without them: the derate is a margin of the setup and hold
# checks, not a delay of the tree
foreach name $measured { set derated($name) [sink_latencies $name] }
unset_timing_derate
foreach name $measured { set plain($name) [sink_latencies $name] }

# one line a pin
set file [open $folder/pins.tsv.part w]
puts $file [join {pin kind trees clocks slew_rise slew_fall latencies derated_latencies} "\t"]
foreach name [lsort [array names kind]] {
    set pin [sta::get_port_pin_error pin $name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set latencies [expr {[info exists plain($name)] ? $plain($name) : ""}]
    set derated_latencies [expr {[info exists derated($name)] ? $derated($name) : ""}]
    puts $file [join [list $name $kind($name) [join [lsort -unique $trees($name)] ,] [join [lsort -unique $clocks] ,] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $latencies $derated_latencies] "\t"]
}
close $file

# every SRAM input but the clocks, with its slews
set file [open $folder/sram_pins.tsv w]
puts $file [join {pin slew_rise slew_fall} "\t"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[string match clk* [get_property $pin lib_pin_name]]} continue
        puts $file [join [list [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] "\t"]
    }
}
close $file
file rename -force $folder/pins.tsv.part $folder/pins.tsv
