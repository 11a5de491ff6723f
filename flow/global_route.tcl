# Global routing layers

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 holds only the cell pins and rails, and M8 and M9 the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Set the capacity that each layer keeps back for detailed routing
# M2 keeps the most, for the way into the cell pins. The horizontal M4 and M6 carry most of the
# east-west traffic of the MSHR band, which fills them first, so they keep back the least.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.12
set_global_routing_layer_adjustment M7 0.20
