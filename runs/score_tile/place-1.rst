tile-place-1: score_tile placed at 105 MHz
==========================================

The tile's floorplan is 801.12 x 1,031.94 um: the lower SRAM mirrored (FS) at
the bottom with its pins facing up, a lane band of 344 um, and the upper SRAM
(N) at the top with its pins facing down. All 279 signal pins are on the
spine edge. Every flip-flop was swapped to a scan flip-flop after the
floorplan and stitched into one chain by location after global placement, so
the timing below includes the scan multiplexers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after placement
     - 6,003
   * - Setup WNS / TNS, slow
     - +0.99 / 0 ns
   * - Setup WNS, fast
     - +1.91 ns
   * - Hold WNS / TNS, slow, before repair
     - -0.61 / -46.1 ns
   * - Global placement overflow
     - 0.099
   * - Trial global route
     - no overflow, worst gcell 74%

The worst setup paths are ``rd_en`` into the upper SRAM's ``A_MEN`` and
``A_WEN`` (+0.99 ns), after the 0.7 x period input budget, and the SRAM's
clock-to-``DOUT`` into the read register (+1.22 ns), as the plan expected
(about 1.2 ns). Every hold miss is at the SRAMs' ``A_DIN`` pins, about 0.6 ns,
also as the plan expected. These need delay cells after the clock tree and
were not repaired in this run.

Not checked in this run: clock tree, hold repair, routing, antennas, and the
shift mode.

.. image:: score_tile_place_1.png
   :width: 300
