source [file join [file dirname [info script]] common.tcl]

read_stage 4_pdn
read_constraints
time_sram_reads

global_placement -timing_driven -density $place_density -random_seed $place_seed

# a buffer at every port that switches, which sign-off asks for, and which no repair may take out;
# clocks get theirs from the tree, and the scan ports from the chain stitching
set port_nets {}
foreach port [get_ports {hwy_* s_axis_* m_axis_* bp_* rate_sel rst_*_n scan_en test_mode}] {
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} { lappend port_nets $net }
}
# each new buffer sits by its pin, so that the long way to the logic is on a net that repair can buffer
foreach net $port_nets {
    set pins [get_pins -of_objects $net]
    set cells [get_cells -of_objects $pins]
    if {[llength $pins] == 1 && [get_property $cells is_buffer]} {
        set_dont_touch $cells
        continue
    }
    set location [beside_pin [get_full_name [get_ports -of_objects $net]]]
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -location $location]
}

# a driver beside each SRAM address, mask, data and control input, so that the pin sees the slew of one
# short net (the plan, Floorplan); tied inputs need none
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [get_pins [get_full_name $macro]/[$mterm getName]]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver] || [string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set_dont_touch [insert_buffer -buffer_cell $sram_driver -load_pins $pin -location [beside_macro_pin $iterm]]
        # hold repair pads the path ahead of the driver, never between it and the pin: buf_1 hold buffers
        # there gave nine data inputs of u_rxc3 0.25 ns of slew at ss (run bal6)
        set_dont_touch [get_nets -of_objects $pin]
    }
}

# the core clock mux and its select synchronizers go beside the clock pins at the north end of the
# channel, so that the tree starts there and the clock ports drive short nets; placed freely, the
# synchronizers went 1.6 mm away (0.28 pF on clk_e1, run ct1) and the scan_clk gate would go to the
# south band near scan_clk. detailed placement legalizes them.
set block [ord::get_db_block]
set pins_box [[$block findBTerm clk_e1] getBBox]
set x [expr {([$pins_box xMin] + [[[$block findBTerm clk_t1] getBBox] xMin]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# the e1 edges' cells first, side by side in path order, so that each of the paired cells drives a wire
# of about the same length: the second port inverter has the synchronizers' clock buffer beside it, and each
# nand2_4 has one load beside it and the other a clkbuf_16's width away; the t1 cells go the same way in
# the row below, so that clk_t1 passes wires as short as clk_e1's (run a2: 70 um away, 0.25 ns later)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [list $y [lmap name {u_port_e1 u_source_e1 u_branch_e1 u_enable_e1 u_gate_e1 u_load_gate u_combine u_root u_load_mux} {
    string cat u_clk_rst.u_core_clock_mux. $name }] [expr {$y - $row_height}] [lmap name {u_port_t1 u_source_t1 u_branch_t1 u_open_t1 u_gate_t1} {
    string cat u_clk_rst.u_core_clock_mux. $name }]]
set first [concat [lindex $rows 1] [lindex $rows 3]]
set start $x
foreach {row_y names} $rows {
    set x $start
    foreach name $names {
        set inst [$block findInst $name]
        $inst setLocation $x $row_y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    if {$row_y == $y} { set row_end $x }
}
set x $row_end
set cluster {}
foreach cell [get_cells {u_clk_rst.u_core_clock_mux.* u_clk_rst.*_noscan*}] {
    if {[get_full_name $cell] ni $first} { lappend cluster $cell }
}
# with the gates that decide the synchronizers' inputs from rate_sel, whose path in scan_shift has
# 4.5 ns inside the block (run ct11: -0.23 ns with them placed away)
foreach flop [get_cells u_clk_rst.*_noscan*] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $flop]/D]] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {![get_property $cell is_sequential]} { lappend cluster $cell }
    }
}
foreach cell $cluster {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
# the select synchronizers take the core reset from a buffer of their own beside them; on the reset
# net's repair tree they sat at the end of 30 buffers and missed recovery in scan_shift (run ct2)
set sync_resets [get_pins -of_objects [get_cells u_clk_rst.*_noscan*] -filter "lib_pin_name == RESET_B"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# one buffer a reset net, as synthesis may drive the synchronizers' resets from more than one net
foreach net [lsort -unique [lmap pin $sync_resets { get_full_name [get_nets -of_objects $pin] }]] {
    set loads [lmap pin $sync_resets {
        if {[get_full_name [get_nets -of_objects $pin]] ne $net} continue
        set pin }]
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [get_nets $net] \
        -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
}

# setup repair before the chains are stitched, so that no repair buffer sits in a chain;
# the worst paths are long table reads driven by small cells
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

check_stage place_global
save_stage 5_place_global
