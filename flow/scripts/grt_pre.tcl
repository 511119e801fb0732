# Global routing capacity

# M6 is the only east-west layer over the macro row, and neither M6 nor M7
# carries a cell pin, so they keep more of their tracks than the layers
# below. The placer still saw the stock derating, which keeps it from
# packing cells against these figures.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
