source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_tree.tcl]

read_stage 7_place_detail {slow fast}
read_constraints
lock_sram_drivers

# core_clk and clk_host: planned trees from the muxes down to the registers, clock gates and SRAM pins;
# the spare flip-flops then take leaf buffers of their own
set spare_flops [detach_spare_flops [list $core_tree_mux core_tree $host_tree_mux host_tree]]
build_planned_tree $core_tree_mux core_tree $core_tree_plan_options
if {$core_tree_structure eq "trunk"} {
    tree_inverter_pair core_tree_trunk_0 {*}$core_tree_trunk_driver
    foreach tap [tree_level_names core_tree_tap1_] { tree_inverter_pair $tap {*}$core_tree_tap_driver }
}
build_planned_tree $host_tree_mux host_tree $host_tree_plan_options
puts "cts: [attach_spare_flops $spare_flops $spare_leaf_cell] leaf buffers for spare flip-flops"
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
freeze_planned_trees

# the other trees from the builder: clk_bp below its test mux and its clock gates, scan_clk to the three
# muxes, and a buffer at each clock port; low-power clock inverters are slow at ss
proc builder_nets {} {
    set nets [lmap port $::builder_ports { get_full_name [get_nets -of_objects [get_ports $port]] }]
    foreach mux $::builder_roots {
        set queue [list [get_nets -of_objects [get_pins $mux]]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets [get_full_name $net]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[string match $::core_tree_gate_cells [get_property $cell ref_name]]} {
                    lappend queue [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
                }
            }
        }
    }
    return $nets
}
set_dont_use sky130_fd_sc_hd__clkinvlp_*
clock_tree_synthesis -clk_nets [builder_nets] -root_buf $tree_root -buf_list $tree_buffers \
    -sink_clustering_enable -balance_levels {*}[tree_options]

# the core tree's sinks are brought into one window at the slow corner by delay cells and sizes at its
# lowest buffer level, measured on placement parasitics
set_propagated_clock [all_clocks]
balance_planned_tree $core_tree_balanced_prefix $core_tree_balance_clock $core_tree_balance_options $core_tree_balance_rounds
freeze_planned_trees

# scan_clk reaches the clk_host and clk_bp trees as late as the core tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set file [open $reports/cts_scan_balance.txt w]
puts $file [join [balance_scan_branches $scan_delay_cells $scan_balance_tolerance] \n]
close $file

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# port budgets count from the mean arrival at the registers, so the constraints are read again on the tree
set ::clock_tree_built 1
read_constraints
time_sram_reads
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew_before_repair.txt
report_core_tree $reports/cts_core_tree.txt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

report_clock_skew -digits 3 > $reports/cts_skew.txt
report_worst_slack -max -digits 3 >> $reports/cts_skew.txt
report_worst_slack -min -digits 3 >> $reports/cts_skew.txt

check_stage cts
save_stage 8_cts
