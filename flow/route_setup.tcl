# Routing layers, derating and bus layers of the global-route stages

# Route signals on M2 to M7 and clocks from M4 up, leaving M8 and M9 to the grid
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) 0.25

# M6 takes less derating: with 0.25 every edge over its adjusted capacity still had free tracks, and
# detailed routing routed all of them with no violation
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

# Keep the cross-die buses on the layers of their delay budget
source flow/bus_layers.tcl
source $::env(NET_LAYERS_HOOK)
