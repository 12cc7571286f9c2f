source [file join [file dirname [info script]] common.tcl]

read_stage 6_scan_stitch
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set table [file join [file dirname [info script]] spares.tsv]
set rows [lsearch -all -inline -not -regexp [split [string trim [read_file $table]] \n] {^#}]
if {[lindex $rows 0] ne "island\tx\ty\tclock\tcells"} {
    error "spare_cells: $table does not start with the columns island x y clock cells"
}

# each island: a tie cell whose nets hold every spare input, and its cells side by side in rows of
# about 30 um from the table's corner, which detailed placement legalizes. the flip-flops join the
# clock net of the island's neighbours and stay free of dont_touch, which would stop the tree builder;
# the other cells and the tie nets are dont_touch, so that no repair sizes or removes them
set island_width [expr {30.0 * $dbu}]
set spares 0
foreach row [lrange $rows 1 end] {
    lassign [split $row \t] island x y clock cells
    if {$cells eq "" || ![string match spare_* $island]} { error "spare_cells: cannot read $row" }
    set clock_net NULL
    if {$clock ne "-"} {
        lassign [split $clock /] driver_name driver_pin
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL" || [set clock_term [$driver findITerm $driver_pin]] eq "NULL"
            || [set clock_net [$clock_term getNet]] eq "NULL"} {
            error "spare_cells: $island: no clock net at $clock"
        }
    }
    set low [odb::dbNet_create $block ${island}_low]
    set high [odb::dbNet_create $block ${island}_high]
    set start [expr {round($x * $dbu)}]
    set x_at $start
    set y_at [expr {round($y * $dbu)}]
    foreach item $cells {
        lassign [split $item *] kind count
        if {$count eq ""} { set count 1 }
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
        if {$master eq "NULL"} { error "spare_cells: $island: no cell $kind" }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${island}_${kind}_$k]
            $inst setLocation $x_at $y_at
            $inst setPlacementStatus PLACED
            set x_at [expr {$x_at + [$master getWidth]}]
            if {$x_at - $start > $island_width} {
                set x_at $start
                set y_at [expr {$y_at + $row_height}]
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "conb_1"} {
                    $iterm connect [expr {$pin eq "HI" ? $high : $low}]
                } elseif {[$mterm getIoType] ne "INPUT" || $pin eq "DIODE"} {
                    continue
                } elseif {$pin eq "CLK"} {
                    if {$clock_net eq "NULL"} { error "spare_cells: $island has a flip-flop and no clock" }
                    $iterm connect $clock_net
                } elseif {$pin in {RESET_B SET_B}} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            if {![string match df* $kind]} { $inst setDoNotTouch 1 }
            incr spares
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}
global_connect
puts "spare_cells: [expr {[llength $rows] - 1}] islands, $spares cells"

check_stage spare_cells
save_stage 6_spare_cells
