# Global routing layers

# Signals on Metal2 to Metal5, clocks from Metal3; nothing above Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Reserve more of the crowded lower layers, which eases detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
