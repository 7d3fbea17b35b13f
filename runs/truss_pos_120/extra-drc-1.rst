top-120-extra-drc-1: the kit's DRC runner and the strict antenna deck on the grade's chip GDS
=============================================================================================

Both ran outside sign-off and outside CI, on 2026-12-21, on the grade's chip
GDS of the release run release-1.1 (commit 9f4b8c5):
``build/truss_pos_120/final/truss_pos.gds``, the top with its four tiles, the
eight SRAMs, the pad ring, the seal ring and the fill (110,788,366 polygons on
8,820,900 um2, as the runner counts them).

Strict antenna deck
-------------------

The kit's antenna deck with a diode counted only where it joins the gate's own
net below the measured layer (the stricter copy given in the sign-off tool's
notes on closing) took 36.6 minutes (2,196 s) and gave no marker in any of
its 31 rules. It reads the nets that cross a tile's edge together with the
tile's gates, since the chip GDS holds both.

The kit's DRC runner
--------------------

``run_drc.py --topcell=truss_pos --mp=2 --no_density`` (density is in
sign-off) started at 20:09. Its 37 tables other than ``sg13g2_maximal`` had
ended by 21:50 and gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where and why
   * - ``metal1_pin_Offgrid``
     - 8,204
     - 8,192 inside the placed outlines of the eight SRAM instances and 12 in the I/O cells' clamps
       (``sg13g2_Clamp_P15N15D`` 8, ``sg13g2_Clamp_N15N15D`` 4): pin shapes
       in the kit's own layouts, off the 5 nm grid. None is in the project's
       own drawing.
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 820 (504, 56, 56, 56, 56, 92)
     - A recommended rule (7 um of metal exit from a pad opening), broken
       where the kit's bond pad meets its I/O cell. Sign-off notes the same
       820 markers inside the pads and does not count them.

No other rule of those tables has a marker. These are the counts and places
of the released top's reading (top-extra-drc-1).

The ``sg13g2_maximal`` table (the kit's extra rules in one deck, run by the
runner with 15 threads) had written no rule's result after 146 minutes on
this GDS and was stopped at 22:34, so the kit runner gave no result for it. As
on the released top, sign-off's own ``drc`` check runs the kit's main and
extra rules on each level (863 rules at the top, the tiles as black boxes
checked in their own runs) and passed at both grade levels in release-1.1.

A first pair of these runs was aimed at sign-off's working copy of the top's
GDS (``drc/checked.gds`` of the sign-off run), which holds the top's own cells
only, without tiles, SRAMs or pads. There the runner marked 437 metal areas
under 0.144 um2 (M2.d 358, M3.d 62, M4.d 16, M5.d 1): the top's via landings
on the tiles' pins, alone once the tiles are left out. Sign-off's own run of
the extra rules on that file logged the same 358 M2.d markers and counted
none (its report names the tile as a black box checked in its own run), and
the tile's own sign-off run logged no M2.d to M5.d marker. That pair
says nothing of the chip and is not counted here.

What stays open: the off-grid pin markers lie inside the kit's SRAM and I/O
layouts and cannot be fixed in this design; the Pad.fR markers come from the
kit's bond pad against its I/O cell and are a recommended rule; the kit
runner's ``sg13g2_maximal`` table has no standalone result on this GDS.
