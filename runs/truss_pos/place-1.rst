top-place-1: chip top placed at 105 MHz
=======================================

The die is 2,980 um square, with a core of 2,199.8 x 2,200.0 um at
(390.24, 389.34). The tiles sit in the core's corners, the eastern two
mirrored (MY) so that all signal pins face the spine, which is 597.6 um wide,
with a channel of 136.1 um between the tile rows. The pad ring holds 32 signal
pads, 24 supply pads, four corners and I/O fillers. The grid is a TopMetal1
and TopMetal2 ring and mesh that joins each tile from TopMetal2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after placement
     - 9,440 (about 0.17 mm2)
   * - Setup WNS / TNS, slow, ideal clocks
     - -1.21 / -7.64 ns
   * - Worst register-to-register or tile path
     - +0.81 ns
   * - Winner-to-address path
     - +0.95 ns
   * - Hold WNS, ideal clocks
     - +0.23 ns
   * - Trial global route
     - 5.8% of resources, 6 gcell edges over by one track

Every failing endpoint is an output port. The ``res_`` outputs (-1.21 ns) are
timed against an ideal ``res_clk`` before the clock tree, which leaves out the
divider and the ``res_clk`` pad, so they can only be judged after the tree.
The status outputs (-0.72 ns) had a 5 ns output delay against ``clk`` that the
pad alone uses up; they are now asynchronous levels with a bound of one clock
period, as the interface page states. The worst internal path is a tile's
``best_score`` into the 4-to-2 compare (+0.81 ns), a ripple compare of about
3.5 ns, and the winner-to-address path has +0.95 ns, ending in a weak driver
into 0.14 pF of wire to the tile.

The placer gathered the spine logic at the spine's centre. The event receiver
and result serializer were not yet guided to the channel's ends next to their
pads.

Not checked in this run: clock tree and port timing after it, scan stitching
at the top, routing, the shift mode.

.. image:: truss_pos_place_1.png
   :width: 400
