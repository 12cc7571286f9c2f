source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_tree.tcl]

# the core tree's balance again, on extracted wires: the routed tree's arrivals differ from the
# placement estimate of the clock tree stage (run bal3: skew 0.59 ns there, 0.95 ns routed), so each
# round measures the routed tree, sets the chains and sizes again, and routes what changed
set stage $::env(ECO_STAGE)
read_stage $::env(ECO_FROM) {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corners $::env(ECO_FROM)
# the slow corner's wires as the sign-off command reads them: the stage's own extraction gave up to 0.03 pF
# less coupling on long clock nets, and run bal4 missed 0.6 ns of skew by 0.1 ns on sign-off's parasitics
read_spef -corner slow $run/$::env(ECO_FROM)_signoff_slow.spef
set_propagated_clock [all_clocks]
# the stage edits the tree, which is otherwise frozen, and freezes what it adds
set planned_tree_cells {}
set planned_tree_nets {}

remove_fillers
global_route -start_incremental
balance_round $core_tree_balanced_prefix $core_tree_balance_clock $core_tree_balance_options ${stage}_balance \
    "the sign-off extraction of the stage before"
route_changes $reports/${stage}_drc.rpt
freeze_planned_trees
global_connect

# saved before the extraction, which drops the router's patches
check_stage $stage
save_stage $stage
extract_corners $stage
balance_round $core_tree_balanced_prefix $core_tree_balance_clock $core_tree_balance_options ${stage}_routed \
    "the stage's own extraction" report
