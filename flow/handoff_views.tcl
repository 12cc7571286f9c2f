source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set reports $handoff/logs
file mkdir $reports
read_stage 18_finish

# abstract with every layer in use blocked over the die, met5 excepted, because met5 holds only the
# supply straps, which the abstract carries as the pins vccd1 and vssd1
set abstract $reports/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set kept {}
set obstruction 0
set layer ""
foreach line [split [string trimright [read_file $abstract] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {$obstruction} {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*END\s*$} $line]} { set obstruction 0 }
        if {$layer eq "met5" && $obstruction} continue
    }
    lappend kept $line
}

# supply pins against the grid's met5 straps in the layout
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set text [join $kept \n]
foreach supply {vccd1 vssd1} {
    set straps {}
    foreach pin [[[ord::get_db_block] findBTerm $supply] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5"} continue
            lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $dbu}]
            }]
        }
    }
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]
        || ![regexp {USE (POWER|GROUND) ;} $body]} {
        error "abstract: no supply pin $supply"
    }
    set shapes {}
    set layer ""
    foreach line [split $body \n] {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$layer eq "met5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend shapes [lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
        }
    }
    if {[lsort $shapes] ne [lsort $straps] || [llength $straps] == 0} {
        error "abstract: $supply has [llength $shapes] met5 shapes, the layout [llength $straps] straps"
    }
    puts "abstract: $supply with [llength $straps] met5 straps"
}
set channel [open $handoff/tulcan_slc.lef w]
puts $channel $text
close $channel

# parasitics at both corners, with the rules and via resistances of the flow's own extraction
foreach {corner rules} {slow max fast min} {
    foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $extraction_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $handoff/tulcan_slc_$corner.spef
}
