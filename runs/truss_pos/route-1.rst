top-route-1: scan, clock tree and the first routed chip top
===========================================================

This run took the placed top through scan insertion, the clock tree, global and
detailed routing to the flow's GDS. The top's 2,195 flops were swapped for scan
flops after the floorplan and stitched into four chains by location after
global placement, each chain ending in a lockup latch in front of its tile's
``scan_in``. The res_clk divider stays a plain flop. The tree was built with at
most 8 sinks a leaf, a skew bound of 0.2 ns and the tiles' clock insertion
from their views, and the constraints were read again after it for setup and
hold repair at both corners with 0.1 ns of hold margin. An
``sg13g2_antennanp`` was put beside each of the 1,202 tile inputs and gates
that a tile output drives before global routing.

Global routing overflowed by a few tracks on Metal2, the main upright layer,
along the spine's east edge beside the tile corners, where the table write and
count buses turn up to the tile pins::

   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   Total          2545970        172461            6.77%             0 /  2 /  4
   bbox = (1742.4000, 1548.0000) - (1749.6000, 1555.2000)   capacity:18 usage:19

Trial global routes of the same database gave 2 edges at a Metal2 adjustment
of 0.5 in the first pass and none at the end, so the adjustment went from 0.65
to 0.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal2 at 0.65
     - Metal2 at 0.5
   * - Global route overflow (final)
     - 4 edges
     - 0
   * - Router violations
     - not run
     - 0
   * - Antenna violations after routing
     - not run
     - 78 found, 0 after repair
   * - Setup WNS, slow, routed (router's timer)
     -
     - +0.85 ns
   * - Hold, slow / fast, routed
     -
     - +0.19 / +0.08 ns

Not checked here: sign-off's timing (its layout export did not know the pad
ring's cells), the shift mode, and the GDS decks. The event capture flops and
the ev_clk test mux were not yet guided to the event pads.
