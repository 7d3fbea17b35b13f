tile-synth-1: first synthesis of score_tile
===========================================

The first synthesis of the tile at eight channels per lane (C = 8) gave 4,686
cells, 822 of them registers, with 77,300 um2 of standard cells beside the two
SRAMs (605,198 um2 in all). The synthesis estimate of the layout met 9.52 ns
with 0.21 ns to spare.

The plan's estimate was 6,000 cells a tile and 8,000 for the top's own logic,
32,000 in all. The top's first synthesis (top-synth-1) gave 8,178, so the chip
comes to 4 x 4,686 + 8,178 = 26,922 cells at C = 8. C can only be lowered from
8, and C = 4 halves the multipliers and the adder tree, so C = 8 is the choice
nearest the planned total. The estimate of 32,000 is corrected to about 27,000;
the design was neither padded nor cut.

Synthesis log (build/score_tile/synth/synth.log)::

    4686 cells, 822 of them registers, area 605197.9; the clock of 9.52 ns is
    met with 0.21 ns to spare, by an estimate of the layout

A strict timing of the unplaced netlist with ideal clocks read -0.55 ns on the
first-beat select into the 24-bit accumulate adder, which synthesis had built
as a ripple chain to save area. Placement and repair closed it (tile-place-1),
so the RTL was left as it is.
