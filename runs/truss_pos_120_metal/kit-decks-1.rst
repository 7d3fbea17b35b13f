metal-kit-decks-1: the kit's strict antenna deck and DRC runner on the metal revision's chip GDS
================================================================================================

We ran both outside sign-off and outside CI on 2026-12-22, on the metal
revision's chip GDS from the release run release-1.2 (commit fe61569,
``make release-120``). That file is
``build/truss_pos_120_metal/final/truss_pos.gds``. It holds the top with the
metal change, the grade's four tiles, the eight SRAMs, the pad ring, the seal
ring and the fill (110,992,427 polygons on 8,820,900 um2, as the runner counts
them). We copied it to a folder of its own and ran the new rule there::

    make kit-decks KIT_DECKS_GDS=COPY KIT_DECKS_TOP=truss_pos KIT_DECKS_OUT=FOLDER KIT_DECKS_MP=3

The rule (scripts/kit_decks.mk) runs both decks side by side and then
scripts/kit_deck_summary.py. The runner took three parts and the antenna
deck one, each on one thread (``KIT_DECKS_THREADS`` left at 1), so together
they held four cores. Density was left out (``--no_density``), because
sign-off checks it. The same rule then ran on the grade's base with spares
from the same release run (``build/truss_pos_120/final/truss_pos.gds``,
110,992,396 polygons), with two runner parts, so that the change can be read
against its base.

Wall times and results
----------------------

.. list-table::
   :header-rows: 1

   * - Deck
     - Grade chip, release-1.1 (top-120-extra-drc-1)
     - Base with spares, release-1.2
     - Metal revision, release-1.2
   * - strict antenna deck, 31 rules
     - 0 markers, 2,196 s (15 threads)
     - 0 markers, 1,730 s
     - 0 markers, 1,744 s (05:24 to 05:53)
   * - runner, 37 tables (all but ``sg13g2_maximal``)
     - 9,024 markers, about 101 minutes (2 parts, 15 threads)
     - 9,024 markers, 4,516 s (2 parts, 1 thread, beside the run below)
     - 9,024 markers, 3,316 s (3 parts, 1 thread, 05:24 to 06:20)
   * - runner's ``sg13g2_maximal`` table
     - stopped after 146 minutes, no result
     - not run
     - killed for memory after 6,693 s, no result (below)

Each table's log has its "completed" line, which the summary script checks.
``make kit-decks-summary-fails`` then cut the metal revision's antenna report
in half, and the script stopped on it (``cannot read ... no element found``),
so the companion passed. The runner exited 1, as it does on any marker. From the metal
revision's summary::

    antenna: 1744 s wall, exit 0
    drc: 3316 s wall, exit 1
    strict antenna deck: .../antenna.lyrdb
      31 rules, 0 markers in 0 of them
    kit runner: .../truss_pos_120_metal_truss_pos_full.lyrdb
      591 rules, 9024 markers in 7 of them
      metal1_pin_Offgrid              8204
             8192  SRAM RM_IHPSG13_1P_1024x64_c2_bm_bist in RM_IHPSG13_1P_COLCTRL2
                8  I/O cell sg13g2_IOPadOut30mA in sg13g2_Clamp_P15N15D
                4  I/O cell sg13g2_IOPadOut30mA in sg13g2_Clamp_N15N15D

Markers and where they lie
--------------------------

The summary script places each marker against the outlines of the kit's
macros as the GDS places them (SRAMs inside the tiles, I/O cells, corner and
pad fillers, bond pads). A marker that lies in none of them is counted as the
project's own drawing, with the tile or the top that holds it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where and why
   * - ``metal1_pin_Offgrid``
     - 8,204
     - 8,192 inside the placed outlines of the eight SRAM instances (1,024 in
       each, in their column control blocks) and 12 in the output pad's clamp
       cells (``sg13g2_Clamp_P15N15D`` 8, ``sg13g2_Clamp_N15N15D`` 4). These
       are pin shapes off the 5 nm grid in the kit's own layouts. The clamp
       markers are reported once per clamp cell, and their corners lie at
       coordinates such as (0.865, 83.957) um in the pad's own frame. None is
       in the project's own drawing.
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 820 (504, 56, 56, 56, 56, 92)
     - A recommended rule (7 um of metal exit from a pad opening). It is
       broken inside the I/O cells' outlines, where the kit's bond pad meets
       its I/O cell, on every pad. Sign-off notes the same 820 markers and does
       not count them.

No other rule of those 37 tables has a marker, and no marker lies in the
project's own drawing: none in the top's or the tiles' own shapes, their
wiring, fill or seal ring. That includes the spine around the register file,
where the change rerouted 38 nets on Metal2 to Metal4 and filled the metal
again. The 9,024 markers are the same in both files, rule for rule and
coordinate for coordinate. They are also the markers of the release-1.1 grade
chip (top-120-extra-drc-1), so neither the spare cells nor the metal change
added or removed one.

The strict antenna deck counts a diode only where it joins the gate's own net
below the measured layer (the stricter copy given in the sign-off tool's notes
on closing). The rule builds that copy by its sed edit and stops if the edit
no longer changes exactly four lines of the kit's deck. The deck reads the
nets that cross a tile's edge together with the tile's gates, since the chip
GDS holds both, and it found no ratio over its limit on either file.

The extra-rules table
---------------------

The rule leaves ``sg13g2_maximal`` out by default (``KIT_DECKS_EXTRA_MINUTES``
is 0). We gave it one try on the metal revision, alone and bounded at three
hours, while the base ran beside it::

    make kit-decks ... KIT_DECKS_MP=3 KIT_DECKS_THREADS=4 KIT_DECKS_EXTRA_MINUTES=180

The two finished reports were left as they were, so only the table ran. It
stayed on one core throughout (100 to 111% CPU, though given four threads) and
grew to 7.3 GB. After 6,693 s (06:23 to 08:14) three other sign-off runs were
using the rest of the machine's 47 GB, and the kernel killed the table
(``Out of memory: Killed process 6551 (klayout.bin) ... anon-rss:7290672kB``).
The rule took the kill for its own time bound and said so, then exited 2 with
the other two reports summarized. KLayout does not stop on the first signal of
the bound either, so the bound too ends in a kill a minute later, and the rule
cannot tell the two apart by the exit status alone. The deck logs nothing between its start and its end, so we cannot
tell how far it got. Sign-off's own ``drc`` check runs the kit's main and
extra rules on each level (863 rules at the top with the tiles as black boxes
checked in their own runs), and it passed on ``truss_pos_120_metal`` in
release-1.2 (1,392 s).

What stays open
---------------

- The kit's runner has no standalone result of ``sg13g2_maximal`` on any chip
  GDS of the grade. The extra rules are held only by sign-off, level by level,
  so nothing checks them flat across a tile's edge.
- The off-grid pin markers lie inside the kit's SRAM and I/O layouts and
  cannot be fixed in this design. The Pad.fR markers come from the kit's bond
  pad against its I/O cell and belong to a recommended rule.
- The rule's message for the extra-rules table says "stopped after N minutes"
  for any kill, also one for memory before the bound. A change that compares
  the elapsed time with the bound was tried and is not in the release.
- Density was not run here (it is in sign-off), and neither were the antenna
  rules of the kit's runner (``--antenna``), which the strict copy replaces.
