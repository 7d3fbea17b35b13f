# Global routing layers
# Signals may use TopMetal1 to cross the tiles, which block Metal1 to Metal5.
set_routing_layers -signal Metal2-TopMetal1

# Metal2 and Metal3 carry the cells' pin access, so the router is told they hold less.
# Metal2 keeps half its tracks: at 0.65 the spine's edges beside the tile corners, where
# the table write and count buses turn up to the tile pins, overflowed by a few tracks.
# Metal4 carries the clock trunks up the channel's ends, whose wide wires overflowed an
# edge under the tile corners at 0.15.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.3
