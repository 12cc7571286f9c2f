source [file join [file dirname [info script]] common.tcl]

read_stage 6_spare_cells
read_constraints

# slew, load and fan-out repair on the stitched netlist, scan enable included
estimate_parasitics -placement
repair_design

# tie cells keep a site free on each side, as they break npc.2 beside some cells
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement
global_connect

check_stage place_detail
save_stage 7_place_detail
write_verilog -remove_cells [list $tap_cell] $run/7_place_detail.v
