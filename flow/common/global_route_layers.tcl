# LAYER ADJUSTMENTS
# The partition's reorder buffer data crosses the macro column on M6 only, and the stock 0.25 left
# global routing overflowed at the column's west face after the clock tree (119 edges, 5 rounds).
# The upper layers carry few pins, so they are given back most of their tracks.
set layer_adjustments {M5 0.15 M6 0.10}
if {[info exists ::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS)]} {
  set layer_adjustments $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
