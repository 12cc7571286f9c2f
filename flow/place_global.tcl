source [file join [file dirname [info script]] common.tcl]

read_stage 4_pdn
read_constraints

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

# setup repair before the chains are stitched, so that no repair buffer sits in a chain;
# the worst paths are long table reads driven by small cells
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# the core clock mux and its test mux go beside the clock pins at the north end of the channel, so that
# the tree starts there; placed freely, the test mux went to the south band near scan_clk, and the clock
# ran 1.5 mm south and back. detailed placement legalizes them.
set block [ord::get_db_block]
set pins_box [[$block findBTerm clk_e1] getBBox]
set x [expr {([$pins_box xMin] + [[[$block findBTerm clk_t1] getBBox] xMin]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach cell [get_cells {u_clk_rst.u_core_clock_mux.* u_clk_rst.u_core_test_mux.*}] {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

check_stage place_global
save_stage 5_place_global
