# Global routing: signals and clocks on M2 to M7

set_routing_layers -signal M2-M7 -clock M2-M7

# A quarter of each layer is kept back for the detailed router. Over the
# macros M6 carries only the wires that cross the bank groups, where no pin
# needs room, but FastRoute derates by layer only.
set_global_routing_layer_adjustment M2-M7 0.25
