source [file join [file dirname [info script]] common.tcl]

read_stage 7_place_detail {slow fast}
read_constraints

# low-power clock inverters are slow at ss, and the tree has little to spare
set_dont_use sky130_fd_sc_hd__clkinvlp_*
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers -sink_clustering_enable -balance_levels \
    {*}[tree_options]

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# port budgets count from the mean arrival at the registers, so the constraints are read again on the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew_before_repair.txt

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
