# Routing layers: signals on Metal2 to Metal5, the clock tree on Metal3 to Metal5
# Metal2 and Metal3 are held back so that detailed routing does not crowd them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
