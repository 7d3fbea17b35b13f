tm2-space-1: TopMetal2 space beside a wide line on the five tops' chip GDS
==========================================================================

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a TopMetal2
line wider than 5.0 um where the two run side by side for more than 50.0 um.
The sign-off command of this machine does not report it. The miss on the
frozen top has this sign-off item name::

    truss_pos:drc:rule/TM2.bR: 1 of 'Min. space beside a line wider than 5.0 um,
    over a run of more than 50.0 um, is 5.0 um' at (330.36, 2580.89) in truss_pos

The own check ``scripts/check_tm2_space.py`` measures the rule, and
``make check-tm2-space`` runs it on the chip GDS of the five tops. It ran on
2026-12-24 at commit 7caacf6, on layouts that make built that day from
committed files at 8 threads (``truss_pos-gds``, ``truss_pos_eco-gds``,
``truss_pos_120_mend-gds``, ``truss_pos_120_metal-gds``,
``truss_pos_120_lp_mend-gds`` and their bases). Every top gave the same one
miss, and the target failed (make exit 2)::

    truss_pos:
    tm2 space: truss_pos in .../truss_pos/final/truss_pos.gds: 329 merged TopMetal2 shapes, 268 parts wider than 5.0 um
    tm2 space: miss at (330.36, 2580.89): space 4.210 um between (300,2578.78;360.72,2578.78) and (360.72,2582.99;300,2582.99), run 60.72 um
    tm2 space: 1 miss(es) of 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

.. list-table::
   :header-rows: 1

   * - Top
     - Chip GDS
     - Misses
   * - truss_pos
     - build/truss_pos/final/truss_pos.gds
     - 1: 4.210 um over 60.72 um at (330.36, 2580.89)
   * - truss_pos_eco
     - build/truss_pos_eco/layout/final/truss_pos.gds
     - 1, the same
   * - truss_pos_120
     - build/truss_pos_120_mend/final/truss_pos.gds
     - 1, the same
   * - truss_pos_120_metal
     - build/truss_pos_120_metal/final/truss_pos.gds
     - 1, the same
   * - truss_pos_120_lp
     - build/truss_pos_120_lp_mend/final/truss_pos.gds
     - 1, the same

The grade's and the low-power revision's bases without the mend
(build/truss_pos_120/final and build/truss_pos_120_lp/final) gave the same
miss when the script ran on them alone. ``check-tm2-space-fails`` (a small
GDS with two 8 um lines 4 um apart over 60 um) failed as it should, alone and
in the clean ``make signoff`` of run clean-signoff-2.

The kit's standalone DRC runner ran this rule in runs top-extra-drc-1 and
metal-kit-decks-1 and reported no TM2.bR marker. Its deck takes the parts of
TopMetal2 wider than 5.0 um and measures the separation between the layer and
those parts. Run with KLayout's Python module on the corner of the frozen
top's chip GDS, that construction gave no pair, while a space check of the
merged layer with the same space and projection limits gave this one.

Where it is
-----------

The two shapes are pad connections of the core ring in the north-west
corner: a VSS strap (x 300 to 385.72 um, y 2570.45 to 2578.78 um) from the
pad ring's VSS rail to the inner ring, and a VDD strap (x 280 to 360.72 um,
y 2582.99 to 2591.32 um) from the VDD rail to the outer ring, each 8.33 um
wide with a via array at each end. The grid builder places these straps by the
pad ring's supply pins, every 160 um along a side; near the corner it set these
two 4.21 um apart. The VDD strap also carries one of the VDD port's pin
shapes. No other TopMetal2 pair in any of the five tops comes under the rule.

Why the layouts keep it
-----------------------

- The frozen design's scripts stay as they are, so that make rebuilds its
  database; the frozen top is release 1.0.1's.
- The ECO is a script on the frozen database and its sign-off keeps the
  frozen design's pin shapes (``keep`` names ``pins``); the VDD strap carries a
  pin shape.
- The grade, the metal revision and the low-power revision take the mend as
  a change on their bases' spare cells and keep the masks from TopVia1 up; the
  metal revision's rebuilt item compares the grade base's committed per-layer
  digests, TopMetal2 among them.

A trial
-------

A trial layout of the frozen top ran a script after the grid was built that
moves such a strap away by the shortfall with its vias and pin shape; it
moved the VDD strap 0.79 um up. The check then found no miss on that chip
GDS (329 merged shapes, 268 wide parts, 0 misses), and its routed DEF outside
the SPECIALNETS and PINS sections was the same line for line as the layout
above. The trial was not signed off, and its script is not part of the flow.
