tile-signoff-1: score_tile signed off
=====================================

The whole sign-off of the routed tile of tile-route-2, with the chip's bench
after the reset fixes and the colliding-write case, ran with ``--record`` and
ended in SIGNOFF PASS. Before it, gatesim had failed from two of three random
start states: flops behind shut root gates kept their state through reset,
and the SPI frame logic had no reset edge. The gates now open in reset, the
outputs are held low by their domain's synchronized reset, and the bench's
SPI host gives ``spi_cs_n`` one edge at power-up. Gatesim then passed 20 of 20.

From the run's summary (``build/signoff/score_tile``)::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    SIGNOFF PASS score_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +1.205 ns
   * - Hold slack, worst mode and corner
     - +0.096 ns
   * - Clock skew / latency / port skew
     - 0.071 / 0.630 / 0.036 ns
   * - Power, workload (SRAMs 4.42 mW)
     - 11.75 mW
   * - Static IR drop, fed at the tile's TopMetal1 pins
     - 0.02% (0.24 mV)
   * - Standard-cell area, synthesized cells
     - 105,743 um2, 4,684 cells

Not judged here: metal density (the tile is filled as part of the chip), flat
timing of the tile inside the top, and antennas on nets that cross the tile's
edge, which only the chip's GDS shows.
