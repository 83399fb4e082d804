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

# Repair margins
# Setup on the extracted layout of the second pass read about 50 ps
# worse than at the end of global routing (-75.4 against -23.3 ps), and
# slew on long nets rose past the limit after extraction. The repair
# after global routing aims that far above zero.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(GRT_HOLD_MARGIN)
