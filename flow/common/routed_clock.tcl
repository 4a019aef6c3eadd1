source $::env(COMMON_DIR)/global_route_layers.tcl

# EDGE BANDS
# The top routes along the partitions' top and bottom edges, beside the 6 um channel between the
# north and south pairs: the abstract obstructs each layer only over the box of the partition's
# shapes. The partition's router had used the band below its first row (156 wire segments down to
# 0.053 um, run base of 24 December), which closed that band to the top, and the top's global route
# then overflowed (77,481 edges after 30 extra rounds, 24 December 09:53, against none with the
# band open). Signal routing stays inside the rows' span.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach layer {M2 M3 M4 M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$core yMax] [$die xMax] [$die yMax]
}
utl::info FLW 796 "Routing obstructions below [expr {[$core yMin] / double($dbu)}] um and above [expr {[$core yMax] / double($dbu)}] um on M2 to M6"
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
