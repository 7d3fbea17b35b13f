tile-signoff-2: the frozen tile signed off
==========================================

The chip's gatesim on the final netlist failed from two of three random start
states: a tile whose reset net is already low at time zero clears its
pending-write register only at its first clock edge, and its SRAMs took that
stale write into the table at the same edge (a point written at 4.8 ns, read
by the eleventh event). The SRAM enable is now gated by the tile's reset. The
tile was synthesized, laid out and signed off again from that RTL, which is
the frozen RTL. Its outline, pins and views' pin list are unchanged.

From the run's summary (``signoff run signoff/score_tile.toml --record``)::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS score_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-1
     - tile-signoff-2
   * - Synthesized cells
     - 4,684
     - 4,720
   * - Setup slack, worst
     - +1.205 ns
     - +1.115 ns
   * - Hold slack, worst
     - +0.096 ns
     - +0.098 ns
   * - Power, workload (SRAMs 4.43 mW)
     - 11.75 mW
     - 12.20 mW
   * - Static IR drop
     - 0.020%
     - 0.022%

Not judged here: metal density (the tile is filled as part of the chip), flat
timing of the tile inside the top, and antennas on nets that cross the tile's
edge, which only the chip's GDS shows.
