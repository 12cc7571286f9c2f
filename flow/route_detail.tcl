source [file join [file dirname [info script]] common.tcl]

read_stage 9_route_global {slow fast}
read_guides $run/9_route_global.guide
set_thread_count $::env(FLOW_THREADS)

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# diodes on what detailed routing leaves over the antenna ratio, then route the repairs
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $reports/antenna_$round.rpt] == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_placement
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

save_stage 10_route_detail
extract_corners 10_route_detail
