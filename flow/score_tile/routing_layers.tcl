# Global routing layers
set_routing_layers -signal Metal2-Metal5

# Metal2 and Metal3 carry the cells' pin access, so the router is told they hold less;
# crowded lower layers slow detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
