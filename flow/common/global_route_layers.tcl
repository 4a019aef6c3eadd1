# LAYER ADJUSTMENTS
# The partition's reorder buffer data crosses the macro column on M6 only, and the stock 0.25 left
# global routing overflowed at the column's west face after the clock tree (119 edges, 5 rounds).
# The upper layers carry few pins, so they are given back most of their tracks.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
