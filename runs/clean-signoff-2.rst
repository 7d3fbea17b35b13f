clean-signoff-2: make signoff from a clean checkout, with the source copies as prerequisites
=============================================================================================

This run shows that ``make signoff`` from a clean checkout builds every
patched source copy that a sign-off target reads. The ECO tile's run reads its
design and bench from the mended source copy (build/eco_mend/src) and its
cases from the ECO's copy (build/eco/src); the ECO top, the grade, the metal
revision and the low-power revision read such copies too. Each of these
sign-off targets names the copies it reads as prerequisites (commit 6bd8bed):
the ECO tile's run and idle run, the ECO top's run and idle run, the grade's
and the low-power revision's tile runs, and the idle runs of the grade, the
metal revision and the low-power revision. make's database (``make -pqn``)
lists them, and a dry run (``make -n``) of the grade's, the metal revision's
and the low-power revision's idle and tile targets in an empty build folder
patches the mended copies they read; for the ECO targets a dry run stops
earlier, at layout files that only a real run writes.

The run
-------

``make signoff NUM_CORES=8`` ran on 2026-12-24 in a fresh clone of commit
7caacf6 (6bd8bed and the TopMetal2 space check after it), with an empty build
folder, from 09:09 to 12:01 (172 minutes), beside other layout runs on the
same machine. It built both frozen levels from RTL to GDS, signed them off,
ran the idle power runs and the frozen design's own checks with their
companions, took the ECO onto the frozen databases at both levels, signed off
both ECO levels and their idle runs and ran the ECO's own checks. make exited
0::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults

Each level's ``record`` item passed, so its figures lie within the tolerance
of runs/signoff.csv. The four idle runs end in SIGNOFF PARTIAL, as runs with
``--only power`` do.

.. list-table::
   :header-rows: 1

   * - Own check
     - Frozen design
     - ECO
   * - four-state (RTL, final netlists)
     - pass (33 sources; 8)
     - pass (36 sources; 8)
   * - scan shift
     - pass, chains of 1,371, 1,371, 1,371, 1,370 flops
     - pass, chains of 1,455, 1,455, 1,456, 1,453 flops, as recorded; the
       tile's chain 841 flops
   * - idle power ratio
     - pass, 5.0%
     - pass, 5.7%
   * - DC EM, worst ratio to the limit
     - pass, tile 0.071, top 0.154
     - pass, tile 0.069, top 0.161
   * - utilization
     - pass, 53.9%
     - pass, 54.5%
   * - clock report
     - pass (tile 1 clock, top 4)
     - pass (tile 1 clock, top 4)
   * - flat timing
     - pass, 4 mode and corner sessions
     - pass, 4 mode and corner sessions
   * - equivalence of the top
     - EQUIVALENT; companion NOT-EQUIVALENT
     - EQUIVALENT; companion NOT-EQUIVALENT

Thirteen companions ended "seen to fail as it should", among them
``check-tm2-space-fails``. The TopMetal2 space check itself is not part of
``make signoff``; run tm2-space-1 has its results.
