source [file join [file dirname [info script]] common.tcl]

read_stage 10_route_detail {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# what routing left, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $reports/eco.txt
set channel [open $report w]
puts $channel "before"
close $channel
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# repairs, with only the nets that they touch routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/eco_drc.rpt -verbose 1

for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $reports/eco_antenna_$round.rpt] == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_placement
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/eco_drc.rpt -verbose 1
}
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set channel [open $report a]
puts $channel "after"
close $channel
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

check_stage eco
save_stage 11_eco
