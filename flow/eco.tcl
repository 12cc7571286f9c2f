source [file join [file dirname [info script]] common.tcl]

# one round a sign-off mode, each on the mode's own constraints: func_e1 and func_t1 for setup and hold,
# scan_shift and scan_capture for hold, at the slow and fast corners, on wires extracted with the kit's rules
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
read_stage $::env(ECO_FROM) {slow fast}
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
time_sram_reads
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {title} {
    set report $::reports/$::stage.txt
    set channel [open $report a]
    puts $channel $title
    close $channel
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report
}

# repair keeps slew and capacitance 5% inside their limits: on long data nets the layout tool's extraction
# reads 2 to 3% less slew and load than the sign-off extraction, and a net that the repair left at its
# limit here is over it at sign-off
set limit_margins {-slew_margin 5 -cap_margin 5}

file delete $reports/$stage.txt
read_corners $::env(ECO_FROM)
report_slack "before, $mode"

# repairs, with only the nets that they touch routed again; setup repair resizes widely even where
# every path meets, so it runs only on a miss
remove_fillers
global_route -start_incremental
repair_design {*}$limit_margins
if {$mode ni {scan_shift scan_capture} && [sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# hold buffers can land at the driving end of a long net and drive its wire themselves (run fp7:
# 220 fF and 4 ns of slew behind the bus input buffers), so limits are repaired again after each
# hold repair, and the round ends on limits, with the hold margin to absorb what sizing takes back
for {set round 0} {$round < 2} {incr round} {
    repair_design {*}$limit_margins
    repair_timing -hold -hold_margin $eco_hold_margin
}
repair_design {*}$limit_margins
route_changes $reports/${stage}_drc.rpt

for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $reports/${stage}_antenna_$round.rpt] == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_placement
    route_signal $reports/${stage}_drc.rpt
}
global_connect

# saved before the extraction, which drops the router's patches
check_stage $stage
save_stage $stage
extract_corners $stage
report_slack "after, $mode"
