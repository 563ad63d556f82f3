# ------------------------------------------------------------------
# fastroute.tcl  global-route capacity by layer
# ------------------------------------------------------------------
# Crowding Metal2 slows detailed routing most, so the global router keeps
# more of its capacity free than on the layers above. Metal2 keeps 55%
# rather than 65%, because the vertical routes between the islands crowd
# the channels at the ends of the SRAM band.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
