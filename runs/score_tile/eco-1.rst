tile-eco-1: the depth correction on the frozen tile's routed database
=====================================================================

The ECO starts from the frozen tile's final database (tile-signoff-2's layout,
rebuilt unchanged) and the tile synthesized from the patched RTL. The patch
gives the tile a 16-bit input ``rd_correction``, captured on the read
register's edge, and turns the lane's preload from minus the sum term into
the correction minus the sum term, in 18 bits.

The register compare (``eco/changed_registers.py``, and the layout's own
proof of each register's inputs) found 19 new registers (16
``read_correction``, and bit 17 of the three ``negated_sum_term`` stages) and
24 changed ones (``negated_sum_term[0]`` and ``score[17:23]``), none removed or
renamed. The script copied the cones of those 43 registers from the ECO
netlist (167 gates) and swept 66 start gates that fed only the replaced
preload. The 19 new flops are scan flops, stitched into the tile's chain as
one run in placement order, and clocked from five new leaf buffers on leaf
nets of the built tree. Start cells were locked at their size; repair added
28 buffers on new nets; 393 fillers were taken out where new cells stand and
the gaps refilled. The 16 pins sit on Metal3 at 0.84 um pitch from y = 544.32
to 556.92 um, inside the window of 537.26 to 564.38 um that the pin script had
kept free.

Its sign-off (``signoff run signoff/score_tile_eco.toml``) passed every check
but ``record``, which failed because runs/signoff.csv had no row for the new
level yet; the figures were then recorded with ``--record``. The frozen check
keeps placement, pins, outline and the clock tree, with the removed gates,
new pins and new flops and leaf buffers listed in
signoff/score_tile_eco.frozen.toml.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen tile (tile-signoff-2)
     - tile-eco-1
   * - Setup slack, worst (slow)
     - +1.115 ns
     - +1.103 ns
   * - Hold slack, worst (fast)
     - +0.098 ns
     - +0.097 ns
   * - Clock skew / port skew
     - 0.051 / 0.028 ns
     - 0.065 / 0.036 ns
   * - Registers (scan chain)
     - 822
     - 841
   * - Cells added / removed / resized / moved
     - 
     - 235 / 66 / 0 / 0
   * - Nets rerouted
     - 
     - 497
   * - DRC
     - 0
     - 0

The new cells moved up to about 95 um from their first places when they were
legalized, because the lane is crowded; timing still passed. The three
corners' SPEF files hold the same values, because the kit has one set of
extraction rules. The cones are copied whole and reuse no start gate.
