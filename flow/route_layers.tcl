# ============================================================================
# route_layers.tcl -- global route layers and capacity
# ============================================================================

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# The straps already block their tracks on M5 to M7, so those layers keep
# the stock reduction. M2 carries the followpins and most pin access.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25

# Timing is repaired after the tree and on the routed database, not at
# global route, to bound the run time at this size.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
