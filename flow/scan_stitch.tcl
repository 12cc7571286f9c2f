source [file join [file dirname [info script]] common.tcl]

read_stage 5_place_global
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|clkinv)[a-z]*_[0-9]+$} [[$inst getMaster] getName]
}
proc is_scan_flop {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# net, through buffers and inverters, back to the instance or port that drives it
proc driver_of {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] ? "port:[[lindex [$net getBTerms] 0] getName]" : "none"}]
        }
        if {![is_buffer $driver]} { return $driver }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# clock trees: everything that each test clock mux drives, through buffers, inverters and clock gates
proc tree_of_mux {mux tree} {
    set nets [list [output_net $mux]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || [string match sky130_fd_sc_hd__*dlclkp* $master]} {
                lappend nets [output_net $inst]
            } elseif {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    error "scan stitch: [$inst getName] is clocked on its falling edge, which the chains do not handle"
                }
                set ::tree([$inst getName]) $tree
            }
        }
    }
}
set scan_clock [$block findNet scan_clk]
set muxes {}
foreach iterm [$scan_clock getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} { lappend muxes $inst }
}
if {[llength $muxes] != 2} {
    error "scan stitch: scan_clk drives [llength $muxes] test clock muxes, expected two"
}
# the core clock mux selects scan_clk itself in test mode
set core_mux [$block findInst u_clk_rst.u_core_clock_mux.u_combine]
if {$core_mux eq "NULL"} {
    error "scan stitch: the core clock mux has no u_combine gate"
}
lappend muxes $core_mux
foreach mux $muxes { tree_of_mux $mux [$mux getName] }

set flops [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : ""} }] ""]
foreach flop $flops {
    if {![info exists tree([$flop getName])]} {
        error "scan stitch: [$flop getName] lies on no test clock tree"
    }
}

# first stages of synchronizers: data from another clock tree or an asynchronous input, or a constant behind one
proc first_stage {flop} {
    set source [driver_of [[$flop findITerm D] getNet]]
    if {[string match port:* $source]} { return [expr {[string range $source 5 end] in $::asynchronous_inputs}] }
    if {$source ne "none" && [is_scan_flop $source]} {
        return [expr {$::tree([$source getName]) ne $::tree([$flop getName])}]
    }
    if {$source ne "none" && [string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            set iterm [$flop findITerm $pin]
            if {$iterm ne "NULL" && [string range [driver_of [$iterm getNet]] 5 end] in $::asynchronous_inputs} {
                return 1
            }
        }
    }
    return 0
}

# the single reader of a first stage, when that is the second stage
proc second_stage {flop} {
    set readers {}
    foreach iterm [[output_net $flop] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} { lappend readers $iterm }
    }
    if {[llength $readers] != 1} { return "" }
    set reader [lindex $readers 0]
    if {[[$reader getMTerm] getName] ne "D" || ![is_scan_flop [$reader getInst]]} { return "" }
    return [[$reader getInst] getName]
}

# order: tree by tree, a serpentine over bands of rows
set band [expr {round($scan_band * $dbu)}]
set order {}
foreach mux $muxes {
    set keyed {}
    foreach flop $flops {
        if {$tree([$flop getName]) ne [$mux getName]} continue
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName]]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $entry 2] }
}

# a synchronizer's second stage follows its first, so the first stage's output stays within the synchronizer
set firsts {}
foreach flop $flops { if {[first_stage $flop]} { lappend firsts [$flop getName] } }
foreach first $firsts {
    set second [second_stage [$block findInst $first]]
    if {$second eq ""} continue
    set order [lsearch -all -inline -exact -not $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
}
puts "scan stitch: [llength $flops] flip-flops, [llength $firsts] synchronizer first stages"
set listing [open $reports/scan_first_stages.txt w]
puts $listing [join $firsts \n]
close $listing

# eight chains of equal length, none ending on a first stage
set count [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set last [expr {$length - 1}]
    while {$last > 0 && [lindex $members $last] in $firsts} { incr last -1 }
    if {$last != $length - 1} {
        set moved [lindex $members $last]
        set members [lreplace $members $last $last]
        lappend members $moved
    }
    lappend chains $members
    incr start $length
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }
proc place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitch: scan_in, flops with lock-up latches where the tree changes, and a gate that holds scan_out low
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_out_gate]
set buffer_master [$db findMaster $port_buffer]
set test_mode [$block findNet test_mode]
set report [open $reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    # a buffer beside the pin takes the port, as at every other port; without it only hold repair had
    # put a cell there, and on scan_in[1] of release 1.5's first build it put none
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$block findNet "scan_in\[$chain\]"]
    set net [new_net "scan_in_buffer_${chain}_x"]
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    lassign [beside_pin "scan_in\[$chain\]"] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set previous ""
    foreach name $members {
        set flop [$block findInst $name]
        if {$previous ne "" && $tree($name) ne $tree([$previous getName])} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [new_net "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $net
            place_near $latch $previous
            incr lockups
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} { $output connect [new_net "scan_q_$name"] }
        set net [$output getNet]
        set previous $flop
    }
    set port_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[output_net $tie] eq "NULL"} { odb::dbInst_destroy $tie }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $net
    set gated [new_net "scan_out_gate_${chain}_x"]
    [$gate findITerm X] connect $gated
    place_near $gate $previous

    # a buffer beside the pin drives the port, as at every other port, and no repair may take it out;
    # the long way from the last flop is on the gate's net, which repair can buffer
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net
    $buffer setDoNotTouch 1
    lassign [beside_pin "scan_out\[$chain\]"] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts $report "chain $chain length [llength $members] first [lindex $members 0] last [lindex $members end]"
}
puts $report "lockups $lockups"
close $report
puts "scan stitch: $scan_chains chains of [llength [lindex $chains end]] to [llength [lindex $chains 0]], $lockups lock-up latches"
global_connect

check_stage scan_stitch
save_stage 6_scan_stitch
