# ----------------------------------------------------------------------
# route.tcl
# Global routing layers and capacity of mau_cluster
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity per layer
# At the stock 0.25 on every layer the two middle channels overflowed at
# the macro pin edges and at their south mouths. M2 to M5 keep a 10%
# margin for the detailed router. The grid straps already take about
# half of M7 and a third of M6.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
