source [file join [file dirname [info script]] settings.tcl]
set run $::env(RUN_DIR)
set reports $run/reports
file mkdir $reports

# placement works at the slow corner alone; from the clock tree on, hold is repaired at the fast one too
proc read_libraries {corners} {
    if {$corners eq "slow"} {
        foreach lib $::slow_libs { read_liberty $lib }
        set ::timing_corners {}
        return
    }
    define_corners {*}$corners
    set ::timing_corners $corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
    }
}

proc read_stage {name {corners slow}} {
    read_libraries $corners
    read_db $::run/$name.odb
    set_dont_use $::dont_use
}

# a point of the core beside a port's pin, in microns, at least 10 um inside the core's far edges,
# where a cell that drives or takes the port goes
proc beside_pin {port} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# a point outside a macro, beside the middle of one of its pins, in microns
proc beside_macro_pin {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set gap [expr {($::macro_halo + 2.0) * $dbu}]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
    switch $nearest {
        0 { set x [expr {[$box xMin] - $gap}] }
        1 { set x [expr {[$box xMax] + $gap}] }
        2 { set y [expr {[$box yMin] - $gap}] }
        3 { set y [expr {[$box yMax] + $gap}] }
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# every standard cell that drives an SRAM input keeps its place from the detailed placement on: the drivers
# beside the data, address and mask pins, the tie cells of unused pins and, until the tree is built, the
# mux's root buffer on the clock pins. the clock tree's legalization moved a data driver 77 um from its pin
# in run a4 (0.181 ns of slew at ss against the plan's 0.15 ns)
proc lock_sram_drivers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
                    [$driver getInst] setPlacementStatus LOCKED
                }
            }
        }
    }
}

# placement and the setup repairs time each SRAM read at the simulation model's delay (sram_read_delay):
# the arcs from clk0 and clk1 to dout0 and dout1 get it in late timing at every loaded corner, under the
# constraints' derates; early timing keeps the view's delay
proc time_sram_reads {} {
    set count 0
    foreach inst [get_cells -filter "ref_name =~ sky130_sram_*" *] {
        set name [get_full_name $inst]
        foreach port {0 1} {
            set clock [get_pins $name/clk$port]
            set data [get_pins $name/dout$port*]
            if {[llength $clock] != 1 || [llength $data] != 32} {
                error "time_sram_reads: $name has [llength $clock] clk$port pins and [llength $data] dout$port pins"
            }
            if {$::timing_corners eq {}} {
                set_assigned_delay -cell -max -from $clock -to $data $::sram_read_delay
            }
            foreach corner $::timing_corners {
                set_assigned_delay -cell -max -corner $corner -from $clock -to $data $::sram_read_delay
            }
            incr count
        }
    }
    if {$count != 2 * $::sram_count} {
        error "time_sram_reads: $count read ports, not [expr {2 * $::sram_count}]"
    }
}

proc save_stage {name} {
    write_db $::run/$name.odb
    write_def $::run/$name.def
}

# constraints must read without a warning, so a name that matches nothing stops the stage
proc read_constraints {} {
    set log $::reports/constraints.log
    log_begin $log
    read_sdc $::env(FLOW_SDC)
    log_end
    set warnings [lsearch -all -inline -regexp [split [read_file $log] \n] {WARNING|ERROR}]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings\n[join $warnings \n]"
    }
    source $::platform/setRC.tcl
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# every stage stops on an unconstrained endpoint or port, an illegal macro or an unconnected supply pin
proc check_stage {name} {
    set report $::reports/$name.check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
        -generated_clocks > $report
    set faults [unloaded_inputs_removed [string trim [read_file $report]]]
    if {$faults ne ""} {
        write_db $::run/$name.failed.odb
        error "$name: constraints leave paths open, see $report"
    }
    check_macros $name
    check_supplies $name
}

# once the tree stands, the timer lists input ports that drive nothing (s_axis_tkeep, which the host
# link ignores) as unconstrained endpoints; they carry no path, so they are dropped from the faults
proc unloaded_inputs_removed {faults} {
    set kept {}
    set dropped 0
    foreach line [split $faults \n] {
        # test_mode selects the tree behind the scan_clk reference pin of its own input delay; the flow
        # constraints false-path it, since every mode holds it constant
        if {[string match {\[WARNING STA-7710\] test_mode *} $line]} continue
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {[string match "  *" $line] && [llength $port] == 1 && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {[llength $kept] == 0} { return "" }
    if {$dropped && [llength $kept] == 1 && [string match "Warning: There are * unconstrained endpoints." [lindex $kept 0]]} {
        return ""
    }
    return [join $kept \n]
}

proc check_macros {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        set label "[$macro getName] at [$box xMin] [$box yMin]"
        if {![$macro isFixed]} { lappend faults "$label is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$label lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$label is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < [$macro getName]} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$label overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "$name: illegal macro placement\n[join $faults \n]"
    }
}

proc check_supplies {name} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "$name: [llength $open] supply pins unconnected, such as [lrange $open 0 9]"
    }
}

# parasitics at the slow and fast corners with the kit's rules and via resistances, as sign-off reads them;
# the extraction drops the router's patches, so a stage saves its database first and the next one reads these
proc extract_corners {name} {
    foreach {corner rules} {slow max fast min} {
        foreach {layer ohms} $::via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
        extract_parasitics -ext_model_file $::extraction_rules/rules.openrcx.sky130A.$rules.calibre
        write_spef $::run/${name}_$corner.spef
    }
    read_corners $name
}

proc read_corners {name} {
    foreach corner {slow fast} { read_spef -corner $corner $::run/${name}_$corner.spef }
}

# detailed routing of the signal layers, incremental on a routed database
proc route_signal {report} {
    detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] -output_drc $report -verbose 1
}

# an ECO's changes legalized and routed, after global_route -start_incremental and the edits
proc route_changes {report} {
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    check_placement
    global_route -end_incremental
    route_signal $report
}

# options that only some tool versions take come from a hook file, if the make include names one
proc tree_options {} { return {} }
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
