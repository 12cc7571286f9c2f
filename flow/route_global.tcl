source [file join [file dirname [info script]] common.tcl]

read_stage 8_cts {slow fast}
set ::clock_tree_built 1
read_constraints
time_sram_reads

set_routing_layers -signal $signal_layers -clock $clock_layers
# the core_clk tree's long upper nets keep twice the spacing, for less coupling capacitance
create_ndr -name core_trunk -spacing $trunk_spacing -width $trunk_width
foreach net [get_nets $trunk_nets] { assign_ndr -ndr core_trunk -net [get_full_name $net] }
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
set_placement_padding -masters $padded_cells -left 1 -right 1

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes, rerouting only the nets that change
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# the run-time sram LEFs give each input a gate area, so nets into the macros are repaired too
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect
estimate_parasitics -global_routing

set report $reports/route_global.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wire_length -summary -global_route >> $report

check_stage route_global
save_stage 9_route_global
write_guides $run/9_route_global.guide
