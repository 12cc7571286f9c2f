set planned_tree_cells {}
set planned_tree_nets {}

# planned clock trees, built by hand from a mux output: root buffers beside the mux, then the levels that
# scripts/clock_tree_plan.py plans from the sinks' places (the plan, Clocks and modes, Core clock tree)
set core_tree_scripts [file normalize [file join [file dirname [info script]] .. scripts]]

# the mux output pin INSTANCE/PIN as an odb terminal
proc tree_driver {driver} {
    set slash [string last / $driver]
    set mux [[ord::get_db_block] findInst [string range $driver 0 [expr {$slash - 1}]]]
    if {$mux eq "NULL"} { error "clock tree: no instance for $driver" }
    set iterm [$mux findITerm [string range $driver [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock tree: $driver drives no net" }
    return $iterm
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# one line a sink of the root net: kind, instance, pin, master, x, y; a clock gate also lists its
# registers' pins, so that the plan can place it among them
proc tree_sinks {driver path} {
    set iterm [tree_driver $driver]
    set net [$iterm getNet]
    set file [open $path w]
    puts $file "mux\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t-\t[join [pin_xy $iterm] \t]"
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
            set box [$inst getBBox]
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set outline [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($edge) / $dbu} }]
        } elseif {[string match $::core_tree_gate_cells $master]} {
            set kind gate
        } else {
            set kind register
        }
        set line "$kind\t[$inst getName]\t$pin\t$master\t[join [pin_xy $iterm] \t]"
        if {$kind eq "macro"} { append line "\t[join $outline \t]" }
        puts $file $line
        incr count
        if {$kind eq "gate"} {
            set gated [[$inst findITerm GCLK] getNet]
            foreach load [$gated getITerms] {
                if {![$load isInputSignal]} continue
                puts $file "gated\t[[$load getInst] getName]\t[[$load getMTerm] getName]\t[$inst getName]\t[join [pin_xy $load] \t]"
            }
        }
    }
    close $file
    if {!$count} { error "clock tree: $driver drives no sinks" }
    return $count
}

# edits that the plan gives
proc tree_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "core tree: no master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    # @GATE stands for the net that a clock gate's output drives
    if {[string index $input 0] eq "@"} {
        set input [[[[$block findInst [string range $input 1 end]] findITerm GCLK] getNet] getName]
    }
    foreach net_name [list $input $output] {
        if {[$block findNet $net_name] eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType CLOCK
        }
    }
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm X] connect [$block findNet $output]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::planned_tree_cells $name
    lappend ::planned_tree_nets $output
}

proc tree_sink {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}

# a copy of a clock gate with the same enables, for a share of its registers
proc tree_clone {original name x y clock} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gate [$block findInst $original]
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$inst findITerm $pin] connect [$iterm getNet]
    }
    set output [odb::dbNet_create $block ${name}_gclk]
    $output setSigType CLOCK
    [$inst findITerm GCLK] connect $output
    [$inst findITerm CLK] connect [$block findNet $clock]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::planned_tree_cells $name
}

proc tree_move {inst_name x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [[ord::get_db_block] findInst $inst_name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    # the gate is a leaf driver of the plan, and repair keeps its size
    lappend ::planned_tree_cells $inst_name
}

proc tree_resize {inst_name master} {
    set inst [[ord::get_db_block] findInst $inst_name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# the names of the planned cells PREFIX followed by a number, in order
proc tree_level_names {prefix} {
    set names [lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${prefix}\\d+\$" [$inst getName]]} continue
        $inst getName
    }]
    if {![llength $names]} { error "core tree: no cell named ${prefix}N" }
    lsort -dictionary $names
}

# a planned buffer replaced by two inverters at its place: FRONT drives BACK, which keeps the buffer's
# name and output net
proc tree_inverter_pair {name front back} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} { error "core tree: no buffer $name" }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer

    set inner [odb::dbNet_create $block ${name}_front_clk]
    $inner setSigType CLOCK
    foreach {inst_name master from to} [list ${name}_front $front $input $inner $name $back $inner $output] {
        set lib_master [[ord::get_db] findMaster $master]
        if {$lib_master eq "NULL"} { error "core tree: no master $master" }
        set inst [odb::dbInst_create $block $lib_master $inst_name]
        [$inst findITerm A] connect $from
        [$inst findITerm Y] connect $to
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$inst_name ni $::planned_tree_cells} { lappend ::planned_tree_cells $inst_name }
    }
    lappend ::planned_tree_nets ${name}_front_clk
}

# dump, plan, apply, for the tree below a mux output; NAME prefixes its files, cells and nets
proc build_planned_tree {driver name options} {
    set sinks $::run/${name}_sinks.tsv
    set plan $::run/${name}_plan.tcl
    tree_sinks $driver $sinks
    set root [[[tree_driver $driver] getNet] getName]
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($edge) / $dbu} }]
    exec python3 [file join $::core_tree_scripts clock_tree_plan.py] --core {*}$outline --liberty $::env(SLOW_LIB) \
        --sinks $sinks --root-net $root --prefix ${name}_ --plan $plan --report $::reports/${name}_plan.txt \
        {*}$options >@ stdout 2>@ stderr
    source $plan
}

# spare flip-flops stay out of the plan: as its sinks they changed its clusters, and the latest sink came out
# 0.34 ns later at ss after the first routed balance (run sp1). each island's pair takes a small leaf buffer of
# its own beside it, fed from the tree net of the nearest leaf buffer or clock gate copy; on the nearest leaf
# buffer's own net, some hung up to 957 um away from it (run sp2)
proc detach_spare_flops {drivers} {
    set spares {}
    foreach {driver tree} $drivers {
        foreach iterm [[[tree_driver $driver] getNet] getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} continue
            lappend spares [list [$iterm getInst] [[$iterm getMTerm] getName] $tree]
            $iterm disconnect
        }
    }
    return $spares
}

proc attach_spare_flops {spares master} {
    set block [ord::get_db_block]
    set entries [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)_(leaf|clone)_\d+$} [$inst getName] -> tree kind]} continue
        set iterm [$inst findITerm [expr {$kind eq "leaf" ? "A" : "CLK"}]]
        dict lappend entries $tree [list [[$iterm getNet] getName] {*}[pin_xy $iterm]]
    }
    set islands [dict create]
    foreach spare $spares {
        lassign $spare inst pin tree
        regexp {^(spare_\d+)_} [$inst getName] -> island
        dict lappend islands "$tree $island" [$inst findITerm $pin]
    }
    dict for {key iterms} $islands {
        lassign $key tree island
        lassign [pin_xy [lindex $iterms 0]] x y
        set nearest ""
        foreach entry [expr {[dict exists $entries $tree] ? [dict get $entries $tree] : {}}] {
            lassign $entry net entry_x entry_y
            set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
        if {$nearest eq ""} { error "clock tree: no leaf of $tree for $island" }
        tree_buffer ${tree}_${island} $master $x $y $nearest ${tree}_${island}_clk
        foreach iterm $iterms { $iterm connect [$block findNet ${tree}_${island}_clk] }
    }
    return [dict size $islands]
}

# balance of the planned tree: the buffers of its lowest level above the leaves (PREFIX1_*) take delay
# cells at their inputs and a size, so that every sink falls in one window at the slow corner
# (the plan, Clocks and modes, Core clock tree); scripts/clock_tree_balance.py chooses them

# the first pin of a tree buffer's input chain: its first delay cell's input, or its own
proc tree_entry_pin {parent} {
    set block [ord::get_db_block]
    set first [$block findInst ${parent}_pad0]
    if {$first ne "NULL"} { return ${parent}_pad0/A }
    return $parent/A
}

# one line a leaf driver under a balanced buffer: the buffer, its master, the arrival and slew at its
# chain's input, the leaf driver, its kind, the arrival at its clock input and at one of its sinks
proc tree_balance_table {prefix clock path} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file [join {parent master pads arrival slew leaf leaf_master kind leaf_arrival sink_arrival} \t]
    foreach parent [lsort -dictionary [lmap inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp "^${prefix}\\d+\$" $name]} continue
            set name }]] {
        set inst [$block findInst $parent]
        set entry [tree_entry_pin $parent]
        set arrival [late_arrival [get_pins $entry] $clock]
        set slew [get_property [get_pins $entry] slew_max_rise]
        set pads {}
        for {set index 0} {[$block findInst ${parent}_pad$index] ne "NULL"} {incr index} {
            lappend pads [[[$block findInst ${parent}_pad$index] getMaster] getName]
        }
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set leaf [$iterm getInst]
            set output [expr {[string match $::core_tree_gate_cells [[$leaf getMaster] getName]] ? "GCLK" : "X"}]
            set kind [expr {$output eq "GCLK" ? "gate" : "buffer"}]
            set sink ""
            foreach load [[[$leaf findITerm $output] getNet] getITerms] {
                if {[$load isInputSignal]} { set sink "[[$load getInst] getName]/[[$load getMTerm] getName]"; break }
            }
            if {$sink eq ""} { error "core tree balance: [$leaf getName] drives no sink" }
            puts $file [join [list $parent [[$inst getMaster] getName] [join $pads ,] $arrival $slew [$leaf getName] \
                [[$leaf getMaster] getName] $kind \
                [late_arrival [get_pins "[$leaf getName]/[[$iterm getMTerm] getName]"] $clock] \
                [late_arrival [get_pins $sink] $clock]] \t]
        }
    }
    close $file
}

# a balanced buffer's input chain of delay cells MASTERS and its own size; the chain replaces any before
proc tree_pad {parent master masters} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst $parent]
    set input [$inst findITerm A]
    # the frozen tree is edited here alone: the buffer and its input net are freed for the edit
    set entry [[$block findInst [lindex [split [tree_entry_pin $parent] /] 0]] findITerm A]
    set upper [$entry getNet]
    $upper setDoNotTouch 0
    $inst setDoNotTouch 0
    # the old chain goes, and the buffer takes the chain's input net again
    set first [$block findInst ${parent}_pad0]
    if {$first ne "NULL"} {
        set net [[$first findITerm A] getNet]
        set pads {}
        for {set index 0} {[set pad [$block findInst ${parent}_pad$index]] ne "NULL"} {incr index} {
            $pad setDoNotTouch 0
            [[$pad findITerm X] getNet] setDoNotTouch 0
            lappend pads $pad
        }
        foreach pad $pads {
            set inner [[$pad findITerm X] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $inner
        }
        $input connect $net
    }
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set index 0
    foreach pad_master $masters {
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] ${parent}_pad$index]
        set inner [odb::dbNet_create $block ${parent}_pad${index}_clk]
        $inner setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $inner
        $pad setLocation [expr {$x - round(4.0 * ($index + 1) * $dbu)}] $y
        $pad setPlacementStatus PLACED
        lappend ::planned_tree_cells ${parent}_pad$index
        lappend ::planned_tree_nets ${parent}_pad${index}_clk
        set net $inner
        incr index
    }
    $input disconnect
    $input connect $net
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    $upper setDoNotTouch 1
    $inst setDoNotTouch 1
}

# one round of measure and choose on the parasitics that the timer holds, then apply unless MODE is
# report; NAME names the round's table, edits and report, and FIRST the table of the tree before any chain
proc balance_round {prefix clock options name parasitics {mode apply} {first core_tree_balance_1}} {
    set table $::run/$name.tsv
    # the tree is judged without the derate, which is a margin of the timing checks
    unset_timing_derate
    tree_balance_table $prefix $clock $table
    set output [expr {$mode eq "apply" ? [list --edits $::run/$name.tcl] : "--measure-only"}]
    # the level above, whose delay cells are chosen with the sizes below them
    if {$::core_tree_top_prefix ne ""} {
        tree_balance_table $::core_tree_top_prefix $clock $::run/${name}_top.tsv
        lappend output --top-table $::run/${name}_top.tsv --top-first $::run/${first}_top.tsv
    }
    exec python3 [file join $::core_tree_scripts clock_tree_balance.py] --liberty $::env(SLOW_LIB) \
        --table $table --first $::run/$first.tsv {*}$output \
        --report $::reports/$name.txt --parasitics $parasitics {*}$options >@ stdout 2>@ stderr
    if {$mode eq "apply"} { source $::run/$name.tcl }
}

# rounds at placement parasitics, in the clock tree stage; NAME prefixes the rounds' files
proc balance_planned_tree {prefix clock options rounds {name core_tree_balance}} {
    foreach {layer resistance capacitance} $::tree_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        balance_round $prefix $clock $options ${name}_$round "placement parasitics" apply ${name}_1
        set_placement_padding -masters $::padded_cells -left 1 -right 1
        detailed_placement
    }
    estimate_parasitics -placement
    balance_round $prefix $clock $options ${name}_placed "placement parasitics" report ${name}_1
    if {[llength $::tree_layer_rc]} { source $::platform/setRC.tcl }
}

# register clock pins below a pin of a clock network, through buffers, inverters and clock gates
proc clock_sinks_from {pin} {
    set sinks {}
    set nets [list [get_nets -of_objects [get_pins $pin]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                || [string match $::core_tree_gate_cells [get_property $cell ref_name]]} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {[llength $next]} { lappend nets $next }
                }
            } elseif {[get_property $load is_register_clock]} {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# the late rising arrival of one clock at a pin at the slow corner, from the timer's report
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^\((\S+) \^\) r \S+:(\S+) f} [string trim $line] -> name late] && $name eq $clock} { return $late }
    }
    error "no arrival of $clock at [get_full_name $pin]"
}

proc mean_late_arrival {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# in shift, scan_clk reaches the clk_host and clk_bp trees through their test muxes well before it reaches
# the core registers through the clock mux and the core tree, and hold repair then pads every path
# between the trees and every output (763 hold buffers in the scan_shift repair of run ct10); delay cells
# on scan_clk ahead of those two muxes bring their registers to the core registers' mean arrival
proc balance_scan_branches {cells tolerance} {
    set report {}
    set target [mean_late_arrival [clock_sinks_from $::core_tree_mux] scan_clk]
    foreach mux $::scan_balanced_muxes {
        set cell [get_full_name [get_cells -of_objects [get_pins $mux]]]
        # the test mux takes scan_clk on A1
        set scan_input [get_pins $cell/A1]
        set sinks [clock_sinks_from $mux]
        set mean [mean_late_arrival $sinks scan_clk]
        set inserted {}
        foreach master $cells {
            while {$target - $mean > $tolerance} {
                set location [lmap value [[[ord::get_db_block] findInst $cell] getLocation] {
                    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }]
                set buffer [get_full_name [insert_buffer -buffer_cell $master -load_pins $scan_input -location $location]]
                lappend inserted $buffer
                set mean [mean_late_arrival $sinks scan_clk]
                # past the target: a finer cell in its place, and on to the finer cells
                if {$mean - $target > $tolerance} {
                    set finer [lindex $cells [expr {[lsearch -exact $cells $master] + 1}]]
                    if {$finer ne ""} {
                        [[ord::get_db_block] findInst $buffer] swapMaster [[ord::get_db] findMaster $finer]
                        set mean [mean_late_arrival $sinks scan_clk]
                    }
                    break
                }
            }
        }
        if {[llength $inserted]} { set_dont_touch [get_cells $inserted] }
        lappend report [format "%s: %d delay cells on scan_clk, registers' mean arrival %.3f ns against the core's %.3f ns" \
            $cell [llength $inserted] $mean $target]
    }
    return $report
}

# the tree is left alone by repair
proc freeze_planned_trees {} {
    if {[llength $::planned_tree_cells]} { set_dont_touch [get_cells $::planned_tree_cells] }
    if {[llength $::planned_tree_nets]} { set_dont_touch [get_nets $::planned_tree_nets] }
}

# latency and skew of each clock at the slow corner, as the tree stands
proc report_core_tree {path} {
    set file [open $path w]
    puts $file "clock latency at the registers, placement parasitics"
    close $file
    foreach clock [all_clocks] {
        report_clock_latency -clock $clock -digits 3 >> $path
    }
}
