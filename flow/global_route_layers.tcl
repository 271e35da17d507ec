# Layer adjustments for global routing
# With the platform's 0.25 on every layer, M2 and M3 took 36% and 44% of their tracks while M5 to M7 took under 14%,
# and detailed routing spent 30 to 45 minutes an iteration on M2 and M3.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
# M5 and M7 keep one track more for the spots where global routing left its last overflows: the macro edge below the
# desc pins, and the clock-root column under the M7 supply bundle at x 88 um (5 and 4 overflows in the runs of
# e4f3dd5 and a674994, both below 25% use of either layer overall)
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
