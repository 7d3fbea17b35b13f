tile-route-2: routed tile and its sign-off
==========================================

This is tile-route-1 with the flow's hold margin raised to 0.15 ns, from the same
placement (tile-place-2) and clock tree settings (tile-cts-1). It is the tile
that the top is built with: GDS, DEF and netlist from the flow's last stage, and
the abstract and the slow, typical and fast timing views written from it, one
corner a session, from its constraints without driving cells and with its
extracted parasitics (``make score_tile-abstract``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
     - Notes
   * - Placement (ideal clock)
     - +0.99 / +1.87
     - -0.61 / -0.25
     - before hold repair
   * - Clock tree, repaired
     - +1.20 / +1.98
     - +0.31 / +0.14
     - 141 clock inverters, 366 hold cells
   * - Global route, repaired
     - +1.20 / +1.93
     - +0.32 / +0.11
     - no overflow, 58 more hold cells
   * - Final, extracted
     - +1.21 / +1.97
     - +0.32 / +0.10
     - no router violation, no antenna violation
   * - Sign-off
     - +1.205 / +1.987
     - +0.332 / +0.096
     - typical: +1.736 setup, +0.186 hold

TNS is 0 at every stage after the tree. The tile has 6,478 placed cells (fill
aside) with 105,743 um2 of standard cells beside the two SRAMs (527,892 um2), on
a die of 801.12 x 1,031.94 um. Synthesis gave 4,684 cells, so the tree, ports,
repair and 93 antenna diodes added 1,794.

The whole sign-off was run on this layout, with signoff/score_tile.toml as
committed and with a copy that adds the port budgets and an allowance for the
unread ``test_mode`` port. The layout and timing checks passed in both runs.
From the run with the committed configuration::

    PASS  slack        42 of 42 items passed, 27 s
    PASS  clocks       10 of 10 items passed, 185 s
    PASS  drc          3 of 3 items passed, 329 s
    FAIL  sdc          12 of 20 items passed, 185 s
    FAIL  gatesim      0 of 2 items passed, 344 s
    SIGNOFF FAIL score_tile (not signed off): 23 passed; failed: coverage, mutants, gatesim, structure, sdc, record

.. list-table::
   :header-rows: 1

   * - Check
     - Committed configuration
     - With the added entries
   * - placement, grid, macros, routing, antenna, drc, lvs
     - pass (0 router violations, 0 DRC markers)
     - pass
   * - slack, clocks, electrical, corners, parasitics
     - pass (clock skew 0.071 ns, port skew 0.036 ns, clock slew 49 ps)
     - pass
   * - constrained, exceptions, crossings, equiv, rtl, size, design
     - pass
     - pass
   * - bench, power, ir
     - pass (57.8 cycles an event, 11.7 mW, IR drop 0.02%)
     - pass
   * - sdc
     - fail: no ``[[timing.port]]`` entries for the port budgets
     - pass
   * - structure
     - fail: ``test_mode`` is an unread input
     - pass
   * - coverage
     - fail: lines 62.3%, branches 57.6% (90% each)
     - fail, the same
   * - mutants
     - fail: 80% of all mutants caught (85% needed); control 75% (70%) passes
     - fail, the same
   * - gatesim
     - fail: the bench fails from random starts, passes from all ones
     - fail, the same
   * - record
     - error: no row in runs/signoff.csv
     - error, the same

The function checks that fail do so in the top's bench, by which the tile is
tested where it stands. No reset branch of the tile's registers is ever taken
there (``tile_bank.sv`` lines 36, 44 and 84, and eleven in ``tile_lane.sv``).
The tile's reset is the top's synchronized datapath reset. In a simulation that
starts from zeros it is probably low from the start, so it never falls, and no
clock edge reaches the tile while it is held. From random starts the bench then
sees ``ev_ready`` high during reset and results shifted by two events. The
workload run also writes no tables over SPI, so the tile's write path is not
covered and its mutants survive (``u_bank.wr_en`` stuck at 0, for one). These
are for the bench and the top's reset to settle, and are no fault of the tile's
layout.

Not checked: density (sign-off notes it was not run), the inside of the SRAMs
(black boxes in DRC and LVS), 68 of 3,076 compare points of the RTL check
(resting on random cycles), flat timing of the tile inside the top, and the
antennas of nets that cross the tile's edge, which only the top's GDS shows.

.. image:: score_tile.png
   :width: 300
