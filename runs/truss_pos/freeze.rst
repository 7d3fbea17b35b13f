freeze: RTL freeze and the derived outline
==========================================

The RTL is frozen at the commit that keeps the tile's SRAMs disabled in
reset. From here on the RTL and the flow scripts of this frozen design stay as
they are; a later change comes as an ECO.

Utilization is the standard-cell area of every level's synthesized netlist
plus the eight SRAMs, over the core area. The freeze netlists give
(``make check-utilization``)::

    utilization: truss_pos own cells 8112, 0.1612 mm2
    utilization: 4 x score_tile cells 4720, 0.3110 mm2
    utilization: 8 SRAMs 2.1116 mm2

At 54% the core is (0.4722 + 2.1116) / 0.54 = 4.785 mm2, a square of
2,187.4 um. Rounded up to whole rows (3.78 um) and sites (0.48 um), the core is
2,188.80 x 2,188.62 um. Around it lie the core margin for the power ring
(70 um), the I/O cells (180 um), the bond pads (70 um) and the seal-ring offset
(70 um), 390 um a side, so the die is 2,970 um square after rounding up to
10 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,188.80 x 2,188.62 um at (390.72, 389.34), 4.790 mm2
   * - Die
     - 2,970 x 2,970 um, die_area_um2 = 8,820,900
   * - Utilization by the plan's formula
     - 53.9%
   * - Spine / channel
     - 586.56 / 124.74 um

The first layouts of the top (top-place-1 to top-route-4) used a core sized
from the planned 0.50 mm2 of cells, 2,199.8 um in a 2,980 um die (53.4%). The
flow's floorplan generator now takes the freeze figure, so every later layout
of the frozen design has this outline. Sign-off's ``utilisation_pct`` counts
each tile at its full area and is a different figure.

Changes after freeze
--------------------

One RTL change was made after freeze, for the crossings report of
top-signoff-3. Each reset synchronizer's test-mode bypass became one kept kit
mux cell (rtl/truss_reset_sync.sv), so that synthesis can no longer fold it
into the soft-reset gating and the reset trees start at the synchronizers'
last stages. It changed the top's synthesized netlist by 6 cells (8,104 to
8,098) and left the tile, the outline and the placement of the tiles and pads
as they were (top-signoff-4).
