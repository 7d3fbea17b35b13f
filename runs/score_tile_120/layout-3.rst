tile-120-3: the grade's tile with spare cells
=============================================

The grade's tile of release 1.1 (tile-120-2) laid out again with the spare
clusters of release 1.2 in its base. The settings are tile-120-2's, and the
hook after global placement (flow/score_tile_120/global_place.tcl) first
stitches the scan chain as before and then places the spares
(flow/common/spare_cells.tcl). Nothing else in the flow changed. Run at
``NUM_CORES=8``, then laid out a second time after the scripts' comments and
make rules had changed: both DEFs are equal line for line.

The spares
----------

The lane band between the SRAMs' pin-edge halos (801.1 x 302.4 um) gets a
4 x 2 grid, 8 clusters of 20 cells (15 gates and flop, 5 ties), 160 cells and
1,960 um2. The spare flops hang on the tile's ``clk`` (841 sinks before them).
From the flow's log::

    Scan: one chain of 841 flops
    Spare cells: flops on clk (841 sinks)
    Spare cells: 8 clusters, 160 cells

The floorplan check on the placed tile (``make check-floorplan-120``) gave a
largest distance from a logic cell to its nearest cluster of 123.8 um, against
the plan's 150 um; its companion, the same DEF without cluster
``band_r00c1``, failed with 147 cells beyond 150 um. The clock report puts the
eight spare flops at 0.545 to 0.667 ns on the tile's tree, inside the spread of
the tile's other flops (latest 0.947 ns).

Sign-off
--------

``signoff run signoff/score_tile_120.toml`` gave SIGNOFF PASS, 29 checks, with
the record within its bounds. Against tile-120-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-120-2
     - tile-120-3
   * - setup slack, slow (worst path)
     - +0.217 ns (``rd_en`` into word1)
     - +0.159 ns (``rd_en`` into word0)
   * - hold slack
     - +0.114 ns
     - +0.099 ns
   * - cell area
     - 108,270 um2
     - 110,110 um2
   * - wire length
     - 310,330 um
     - 311,020 um
   * - power, workload
     - 13.61 mW
     - 13.55 mW

The worst path is still the tile's ``rd_en`` input into an SRAM's enable: the
clusters moved the logic around them, and word0's enable lost 0.06 ns. The read
offset check, on the flow's parasitics, gave 0.246 to 0.276 ns.

Not run here: the kit's standalone DRC runner and the strict antenna deck on
this GDS.
