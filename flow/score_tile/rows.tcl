# Rows beside the SRAMs
# The kit has no tap or end cells. Rows are cut under the SRAMs and their keep-outs,
# which are wider at the pin edges to leave the SRAM pins room to escape.
cut_rows -halo_width_x $::env(SCORE_TILE_SIDE_HALO) -halo_width_y $::env(SCORE_TILE_PIN_EDGE_HALO)
