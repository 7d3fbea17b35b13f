# Global routing layers
# Signals may use TopMetal1 to cross the tiles, which block Metal1 to Metal5.
set_routing_layers -signal Metal2-TopMetal1

# Metal2 and Metal3 carry the cells' pin access, so the router is told they hold less.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.3
