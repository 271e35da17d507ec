# Layer adjustments for global routing
# With the platform's 0.25 on every layer, M2 and M3 took 36% and 44% of their tracks while M5 to M7 took under 14%,
# and detailed routing spent 30 to 45 minutes an iteration on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
