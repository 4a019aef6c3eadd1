source $::env(COMMON_DIR)/global_route_layers.tcl
source $::env(COMMON_DIR)/hold_cells.tcl
source $::env(COMMON_DIR)/clock_tree_walk.tcl

# TRIAL ROUTE
# The tree is balanced on placement estimates, which miss the detours that global routing takes
# around the reorder buffer column. The clock is timed on a first global route here, and late
# branches move to earlier nets of their own domain before the stage routes every net again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# The first arrival query on global-route parasitics crashed (SIGSEGV in Graph::pinVertices) unless
# the timing graph had been built, so timing is updated once before the tree walk.
report_worst_slack -max
scan_clock_tree
set arrivals [sink_summary "Routed tree:"]

# LATE BRANCHES
# The stage routes every net again after this. An incremental route here left the parasitics in a
# state that the stage's repair_design refused (EST-0104, at 00:50 of 23 December), so the moves are
# made on the trial route and timed by the stage.
move_late_branches $arrivals 30.0 40.0


source $::env(COMMON_DIR)/drop_unloaded_buffers.tcl
drop_unloaded_buffers
estimate_parasitics -placement
