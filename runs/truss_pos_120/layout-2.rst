top-120-2: the grade's top with spare cells
===========================================

The grade's top of release 1.1 (top-120-1) laid out again, on the tiles of
tile-120-3, with the spare clusters of release 1.2 in its base. The settings
are top-120-1's, and the hook after global placement
(flow/truss_pos_120/global_place.tcl) first stitches the four scan chains as
before and then places the spares (flow/common/spare_cells.tcl). Run at
``NUM_CORES=8``. The synthesized netlist is a new one, since the tiles' timing
views changed with their spares, and it is the netlist on whose names the
metal revision's delta is written. A second layout after the scripts' comments
and make rules had changed gave the same netlist and a DEF equal line for line.

The spares
----------

The spine between the tile columns (562.6 x 2,188.6 um) gets 3 x 11 clusters
and each of the channel's two arms (813.1 x 114.7 um) 4 x 1: 41 clusters, 820
cells. From the flow's log::

    Scan: chain 0: 613 top flops, 3 lockup latches, then u_tile0
    Scan: chain 1: 613 top flops, 2 lockup latches, then u_tile1
    Scan: chain 2: 613 top flops, 3 lockup latches, then u_tile2
    Scan: chain 3: 612 top flops, 2 lockup latches, then u_tile3
    Spare cells: the flop of spine_r04c0 is on _00177_
    Spare cells: the flop of spine_r06c0 is on _00181_
    Spare cells: 41 clusters, 820 cells

``_00177_`` and ``_00181_`` are the outputs of the ``ev_clk`` and ``spi_sck``
test clock muxes: the event receiver's cells centre nearest cluster
``spine_r04c0`` (its FIFO sits in the spine) and the SPI slave's nearest
``spine_r06c0``. The other 39 spare flops are on ``clk``.

``make check-top-spares-120`` on the globally placed top found every cluster
complete and fixed, and a largest distance from a logic cell to its nearest
cluster of 135.3 um against the plan's 150 um. Its companion, one cluster
removed, failed with 152 cells beyond 150 um.

Sign-off
--------

``signoff run signoff/truss_pos_120.toml`` passed every check but the record,
which failed on the cell area alone (281,040 um2 against 268,630 recorded, 4.6%
over the 2% band), as the spares and their ties add about 10,000 um2. The
release run of the grade renews the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-120-1
     - top-120-2
   * - setup, func, slow
     - +0.515 ns
     - +0.778 ns (event FIFO read pointer into ``event_buffer.partial``)
   * - setup, shift, slow
     - +0.804 ns
     - +0.618 ns (the ``res_clk`` divider to the ``res_clk`` pin)
   * - hold, fast
     - +0.089 ns
     - +0.098 ns (``event_buffer.tail`` into ``slot_timestamp``)
   * - cell area
     - 268,630 um2
     - 281,040 um2
   * - static IR drop
     - 0.415%
     - 0.427%
   * - power, workload
     - not in its record
     - 82.78 mW (54.19 mW of it the tiles' SRAMs and 15.71 mW the pads)
   * - sustained rate
     - 2.076 M events/s
     - 2.076 M events/s

The shift-mode worst path is the ``res_clk`` divider's output to its pin
against the tester's 10 ns output delay. It lost 0.19 ns against top-120-1 and
keeps +0.618 ns at 40 ns; we did not trace which part of it moved.

Not run here: the kit's standalone DRC runner and the strict antenna deck on
this GDS.
