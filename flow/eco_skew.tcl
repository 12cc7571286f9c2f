source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_tree.tcl]

# the last routed balance round can leave a few clock gates early: in release 1.5's build at a97689a, ten
# gate pins lay under the window and core_clk skew came out 0.606 ns at ss on the sign-off extraction. the
# buffer above each such gate takes the size that brings its early sinks into the window and keeps its
# latest sink ahead of the tree's latest one, so that nothing is added or moved and the wires stay as routed;
# a delay cell at the gate's own pin adds 0.26 ns or more at ss, more than the registers behind it could take
set stage $::env(ECO_STAGE)
read_stage $::env(ECO_FROM) {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corners $::env(ECO_FROM)
read_spef -corner slow $run/$::env(ECO_FROM)_signoff_slow.spef
set_propagated_clock [all_clocks]
unset_timing_derate

# the core tree's sinks below a net as the clock-tree check counts them: registers and SRAM clock pins, and
# the clock gates' own clock pins
proc tree_sinks_below {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match $::core_tree_gate_cells [get_property $cell ref_name]]} {
                lappend gates $cell
                lappend sinks $load
                lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {[llength $next]} { lappend nets $next }
                }
            } elseif {[get_property $load is_register_clock]} {
                lappend sinks $load
            }
        }
    }
    return [list $sinks $gates]
}

lassign [tree_sinks_below [get_nets -of_objects [get_pins $core_tree_mux]]] sinks gates
set clock $core_tree_balance_clock
set latest 0.0
set earliest 1e9
foreach pin $sinks {
    set arrival [late_arrival $pin $clock]
    dict set arrivals [get_full_name $pin] $arrival
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
# a window 0.03 ns inside the limit, where a size fits, else 0.01 ns inside it; the balance's buffer sizes
# and two weaker ones, from the fastest, under 0.48 ns of output slew, inside the plan's 0.5 ns for tree pins
# at ss. most early gates of release 1.6's build hang below a clkbuf_4 already, which only buf_2 slows
set skew_repair_window 0.57
set skew_repair_bound 0.59
set skew_repair_slew 0.48
set skew_repair_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__clkbuf_2}
set limit [expr {$latest - $skew_repair_window}]
set report [open $reports/${stage}.txt w]
puts $report "core tree sinks [llength $sinks], [format %.3f $earliest] to [format %.3f $latest] ns at ss without derate,\
    skew [format %.3f [expr {$latest - $earliest}]] ns on the sign-off extraction of $::env(ECO_FROM); window\
    [format %.3f $skew_repair_window] ns, so no sink before [format %.3f $limit] ns"

with_output_to_variable text {report_worst_slack -min -digits 3}
regexp {([-0-9.]+)\s*$} [string trim $text] -> hold_before

remove_fillers
global_route -start_incremental

# the early gates by the buffer that drives them
set parents [dict create]
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/CLK]
    set arrival [dict get $arrivals [get_full_name $pin]]
    if {$arrival >= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend parents [get_full_name [get_cells -of_objects $driver]] $pin
}

set count 0
dict for {parent pins} $parents {
    set early [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrivals [get_full_name $pin] }]]
    set last 0.0
    set below [lindex [tree_sinks_below [get_nets -of_objects [get_pins $parent/X]]] 0]
    foreach sink $below {
        set last [expr {max($last, [dict get $arrivals [get_full_name $sink]])}]
    }
    # the tree is frozen, so the buffer is opened for the change and frozen again
    set inst [[ord::get_db_block] findInst $parent]
    $inst setDoNotTouch 0
    set original [[$inst getMaster] getName]
    set chosen ""
    set within_bound ""
    foreach master $skew_repair_cells {
        if {$master eq $original} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        set delay [expr {[tcl::mathfunc::min {*}[lmap pin $pins { late_arrival $pin $clock }]] - $early}]
        set slew [get_property [get_pins $parent/X] slew_max_rise]
        # the registers behind the gates move more than the gates' own pins, since the gates see the slower
        # slew (release 1.6's first build: +0.131 ns at the gates, about +0.19 ns at the latest register,
        # which became the tree's latest sink and gave 0.630 ns of skew), so the latest sink is timed anew
        set moved [tcl::mathfunc::max {*}[lmap sink $below { late_arrival $sink $clock }]]
        if {$moved > $latest - 0.005 || $slew > $skew_repair_slew} continue
        if {$early + $delay >= $limit} {
            set chosen $master
            break
        }
        if {$within_bound eq "" && $early + $delay >= $latest - $skew_repair_bound} {
            set within_bound [list $master $delay $moved]
        }
    }
    if {$chosen eq "" && $within_bound ne "" && $early < $latest - $skew_repair_bound} {
        lassign $within_bound chosen delay moved
        $inst swapMaster [[ord::get_db] findMaster $chosen]
    }
    if {$chosen eq "" && $early >= $latest - $skew_repair_bound} {
        $inst swapMaster [[ord::get_db] findMaster $original]
        $inst setDoNotTouch 1
        puts $report "$parent: [llength $pins] early gate pins from [format %.3f $early] ns, latest sink below it\
            [format %.3f $last] ns; no size fits, left as $original within [format %.3f $skew_repair_bound] ns"
        continue
    }
    if {$chosen eq ""} {
        $inst swapMaster [[ord::get_db] findMaster $original]
        error "eco skew: no size of $parent brings its gates ([format %.3f $early] ns, latest sink below it\
            [format %.3f $last] ns) into the window"
    }
    $inst setDoNotTouch 1
    puts $report "$parent: [llength $pins] early gate pins from [format %.3f $early] ns, latest sink below it\
        [format %.3f $last] ns, [format %.3f $moved] ns after; $original to $chosen, [format %+.3f $delay] ns"
    incr count
}

# a top buffer whose loads the balance made buf_16, the fastest size and the heaviest input, can leave their
# inputs over the plan's 0.5 ns at ss on the sign-off extraction (0.508 ns at three of eight loads in release
# 1.6's build); loads of such a net take clkbuf_16, the most room below the tree's latest sink first, until
# every input of the net is under 0.49 ns, and a swap that would make a sink the latest is undone
set slew_limit 0.49
proc input_slew {cell} { get_property [get_pins [get_full_name $cell]/A] slew_max_rise }
set slow_nets [dict create]
foreach cell [get_cells -quiet core_tree_*] {
    if {![get_property $cell is_buffer] || [input_slew $cell] <= $slew_limit} continue
    dict set slow_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]] 1
}
set slew_swaps 0
set long_nets {}
foreach net [dict keys $slow_nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__buf_16"} continue
        set below [lindex [tree_sinks_below [get_nets -of_objects [get_pins [get_full_name $cell]/X]]] 0]
        set last [tcl::mathfunc::max {*}[lmap sink $below { late_arrival $sink $clock }]]
        lappend loads [list [get_full_name $cell] $last $below]
    }
    foreach load [lsort -real -index 1 $loads] {
        lassign $load name last below
        set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            get_property $pin slew_max_rise }]]
        if {$worst <= $slew_limit} break
        set inst [[ord::get_db_block] findInst $name]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        set moved [tcl::mathfunc::max {*}[lmap sink $below { late_arrival $sink $clock }]]
        if {$moved > $latest - 0.005} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
            $inst setDoNotTouch 1
            puts $report "$name on $net: to clkbuf_16 would put its latest sink at [format %.3f $moved] ns, kept as buf_16"
            continue
        }
        $inst setDoNotTouch 1
        incr slew_swaps
        puts $report "$name on $net: input slew [format %.3f $worst] ns on the net, buf_16 to clkbuf_16, latest sink below it\
            [format %.3f $last] to [format %.3f $moved] ns"
    }
    set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        get_property $pin slew_max_rise }]]
    puts $report "$net: worst input slew [format %.3f $worst] ns after"
    if {$worst > $slew_limit} { lappend long_nets $net }
}
puts $report "$slew_swaps loads swapped for input slew"

# a net that stays over the limit is a long wire, whose far end its driver and loads do not decide: a
# clkbuf_16 halfway between the driver and the loads takes the far half. its delay, about 0.15 ns at ss,
# comes on top of the sinks below it, so it goes in only where these lie at least 0.25 ns ahead of the
# tree's latest sink; the new wires have no extraction in this stage, and the timing checks measure them
# on sign-off's
set repeater_cell sky130_fd_sc_hd__clkbuf_16
set repeater_room 0.25
set repeaters 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net $long_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set below {}
    foreach load $loads {
        lappend below {*}[lindex [tree_sinks_below [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $load]]/X]]] 0]
    }
    set last [tcl::mathfunc::max {*}[lmap sink $below { late_arrival $sink $clock }]]
    if {$last > $latest - $repeater_room} {
        error "eco skew: $net stays over $slew_limit ns, and its latest sink ([format %.3f $last] ns) leaves no room for a repeater"
    }
    set points [lmap pin [concat $driver $loads] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        list $x $y
    }]
    lassign [lindex $points 0] x0 y0
    set xs [lmap point [lrange $points 1 end] { lindex $point 0 }]
    set ys [lmap point [lrange $points 1 end] { lindex $point 1 }]
    set x [expr {($x0 + [tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0) / 2.0 / $dbu}]
    set y [expr {($y0 + [tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0) / 2.0 / $dbu}]
    # the tree is frozen, so its cells and the net are opened for the change and frozen again
    set frozen [lmap pin [concat $driver $loads] { [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]] }]
    set db_net [[ord::get_db_block] findNet $net]
    set net_frozen [$db_net isDoNotTouch]
    foreach inst $frozen { $inst setDoNotTouch 0 }
    $db_net setDoNotTouch 0
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $x $y] \
        -buffer_name core_tree_repeater -net_name core_tree_repeater]
    foreach inst $frozen { $inst setDoNotTouch 1 }
    $db_net setDoNotTouch $net_frozen
    [[ord::get_db_block] findInst [get_full_name $repeater]] setDoNotTouch 1
    incr repeaters
    puts $report "$net: [get_full_name $repeater] ($repeater_cell) at [format %.1f $x] [format %.1f $y] um before\
        [llength $loads] loads, whose latest sink below is at [format %.3f $last] ns"
}
puts $report "$repeaters repeaters on long tree nets"

set earliest_after 1e9
set latest_after 0.0
foreach pin $sinks {
    set arrival [late_arrival $pin $clock]
    set earliest_after [expr {min($earliest_after, $arrival)}]
    set latest_after [expr {max($latest_after, $arrival)}]
}
puts $report "after: sinks [format %.3f $earliest_after] to [format %.3f $latest_after] ns, skew\
    [format %.3f [expr {$latest_after - $earliest_after}]] ns on the same extraction"

# a later clock at those registers takes hold margin from the paths into them, which no repair follows
with_output_to_variable text {report_worst_slack -min -digits 3}
regexp {([-0-9.]+)\s*$} [string trim $text] -> hold_after
puts $report "$count buffers resized; worst hold slack [format %.3f $hold_before] ns before, [format %.3f $hold_after] ns after\
    (the stage's parasitics, no derate)"
close $report
if {$hold_after < min($hold_before, $eco_hold_margin)} {
    error "eco skew: worst hold slack fell from $hold_before to $hold_after ns"
}
puts "eco skew: $count buffers resized"

route_changes $reports/${stage}_drc.rpt
global_connect
check_stage $stage
save_stage $stage
