# Layer adjustments for global routing
# With the platform's 0.25 on every layer, M2 and M3 took 36% and 44% of their tracks while M5 to M7 took under 14%,
# and detailed routing spent 30 to 45 minutes an iteration on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
# M5 and M7 keep one track more for the west edge below the desc pins, where global routing left its last overflows
# on those layers (M5 13 and M7 1 in the run of e4f3dd5, M5 1 and M7 3 in that of a674994), while neither layer
# carries 25% of its tracks overall
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
