# ----------------------------------------------------------------------
# route.tcl
# Global routing layers and capacity of mau_cluster
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity per layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
