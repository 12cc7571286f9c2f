source [file join [file dirname [info script]] common.tcl]

read_stage 17_eco_skew {slow fast}
set ::clock_tree_built 1
read_constraints

# decap first, where it fits, then plain fill in the gaps that are left
filler_placement $fill_cells
global_connect
check_placement
check_stage finish
save_stage 18_finish
file copy -force $run/18_finish.def $run/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $run/final.v

# timing on wires extracted at the slow and fast corners, as a first reading before sign-off's own
extract_corners 18_finish
set report $reports/finish.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner {slow fast} {
    set channel [open $report a]
    puts $channel "corner $corner"
    close $channel
    report_clock_skew -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
