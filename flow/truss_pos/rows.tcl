# Rows around the tiles
# The kit has no tap or end cells. Rows are cut under the tiles, and the keep-outs that
# the tile placement adds clear the rows beside them.
cut_rows
