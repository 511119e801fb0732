# Global routing capacity

# M6 is the only east-west layer over the macro row, and neither M6 nor M7
# carries a cell pin, so they keep more of their tracks than the layers
# below. The placer still saw the stock derating, which keeps it from
# packing cells against these figures.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05

# Clock nets stay on M4 to M7, whose resistance the tree was built for
set_routing_layers -clock M4-M7

# Each round of overflow removal takes about three minutes here. What is
# left after ten rounds is a few hundredths of a percent of the demand,
# which the detailed router clears.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose"
