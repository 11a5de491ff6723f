# Global routing layers

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 holds only the cell pins and rails, and M8 and M9 the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Set the capacity that each layer keeps back for detailed routing
# Every overflow of the layout was horizontal, at the pin walls of the middle macros, in the MSHR
# band under them and in the north strip, while the vertical layers stayed under a third full. The
# horizontal M2, M4 and M6 therefore keep back less than the vertical layers. Detailed routing
# closed with no violation on routes that were fuller than these allow. M6 keeps back nothing: a
# gcell at a waiter pin wall holds four of its tracks, and 5% of them rounded one track away there.
set_global_routing_layer_adjustment M2 0.08
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.20
