top-synth-1: first synthesis of the chip top
============================================

The first synthesis of truss_pos, with the four tiles taken as macros from
the placed tile's views, gave 8,178 cells of its own, 2,196 of them
registers. The planned own cells were 8,000. With four tiles of 4,686 cells
(tile-synth-1) the chip has 26,922 cells at C = 8, below the planned 32,000,
and C = 8 is already the largest accepted value.

The synthesis estimate missed 9.52 ns by 1.19 ns, all of it on the outputs:
``stat_busy`` and ``stat_irq`` (a flop, a buffer and a 16 mA pad into 10 pF,
about 4.5 ns of pad against a 5 ns output delay) and the ``res_`` outputs
(about 4.4 ns of 30 mA pad into 10 pF), which are timed against an ideal
``res_clk`` before the clock tree. The status outputs were then specified as
asynchronous levels with a bound of one clock period (see top-place-1).
