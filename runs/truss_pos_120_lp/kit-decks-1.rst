lp-kit-decks-1: the kit's strict antenna deck and DRC runner on the low-power revision's chip GDS
=================================================================================================

Both ran outside sign-off and outside CI on 2026-12-22, on the chip GDS of run
top-lp-4 (``build/truss_pos_120_lp/final/truss_pos.gds``, sha256 starting
8280c20cb3d976b7), the top with its four tiles of tile-lp-5, the eight SRAMs,
the pad ring, the seal ring and the fill. The release run of 1.3 rebuilds the
same layouts (its sign-off figures equal top-lp-4's and tile-lp-5's). The GDS
was copied to a folder of its own and the rule ran there::

    make kit-decks KIT_DECKS_GDS=COPY KIT_DECKS_OUT=FOLDER KIT_DECKS_MP=3

.. list-table::
   :header-rows: 1

   * - Deck
     - Result
     - Wall time
   * - strict antenna deck, 31 rules
     - 0 markers
     - 2,065 s
   * - runner, 37 tables (all but ``sg13g2_maximal``), 3 parts
     - 9,024 markers in 7 rules
     - 3,721 s
   * - runner's ``sg13g2_maximal`` table
     - not run (``KIT_DECKS_EXTRA_MINUTES`` left at 0)
     - 

The markers are those of the metal revision's and the grade's chips, rule for
rule (metal-kit-decks-1):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - ``metal1_pin_Offgrid``
     - 8,204
     - 8,192 inside the eight SRAM outlines (``RM_IHPSG13_1P_COLCTRL2``), 12
       in the output pads' clamp cells
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 820 (504, 56, 56, 56, 56, 92)
     - inside the I/O cells' outlines, where the kit's bond pad meets its I/O
       cell (a recommended rule)

No marker lies in the project's own drawing. The runner exited 1, as it does
on any marker, and every table's log has its completed line. Not run: density
(in sign-off), the runner's own antenna rules (the strict copy stands in) and
the extra-rules table, which has never finished on a chip GDS of the grade.
