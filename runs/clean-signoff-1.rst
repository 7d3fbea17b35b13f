clean-signoff-1: make signoff from a clean checkout, frozen design and ECO
==========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 28634b1, with an
empty build folder, from 22:42 to 00:42 (120 minutes). It built both frozen
levels from RTL to GDS, signed off the tile and the top, ran the idle power
runs and every own check with its companion, then took the ECO onto the
frozen databases at both levels and signed off both ECO levels and their idle
runs::

    SIGNOFF PASS score_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 31 passed; not applicable: lock, rebuilt, faults

Every level's ``record`` item passed, so each level's figures lie within the
tolerance of runs/signoff.csv. ``lock`` is not applicable in a clone outside
the project's usual place, where the locked files cannot be compared; CI runs
it.

The run then stopped at the first of the ECO's own checks: the four-state
check, given the patched RTL folder, kept the frozen file list and did not
find the ECO's new module ``search_correction``. That was a fault of the
make rule, not of the design. Commit fe7be84 gives the check the ECO design's
file list, and ``make eco-own-checks`` from that commit ran the ECO's own
checks in the same build folder, on the layouts and sign-off results of this
run (they read the same files, and no stage was rebuilt).

.. list-table::
   :header-rows: 1

   * - Own check
     - Frozen design
     - ECO
   * - four-state (RTL, final netlists)
     - pass (33 control outputs; 8 sources)
     - pass (34 control outputs; 8 sources)
   * - scan shift
     - pass, chains of 1,371, 1,371, 1,371, 1,370 flops
     - pass, chains of 1,454, 1,454, 1,454, 1,453 flops (841 in each tile, as the scan stages recorded)
   * - idle power ratio
     - pass, 5.0% (1.986 mW idle against 39.892 mW)
     - pass, 5.6% (2.386 mW idle against 42.604 mW)
   * - DC EM, worst ratio to the limit
     - pass, tile 0.071, top 0.154
     - pass, tile 0.069, top 0.161
   * - utilization
     - 53.9%
     - 54.5%
   * - clock report
     - pass (reported)
     - pass (reported)
   * - flat timing
     - pass: func slow +1.205 ns, shift slow +0.210 ns, hold +0.090 ns
     - pass: func slow +1.212 ns, shift slow +0.195 ns, hold +0.112 ns

Each companion failed on its damaged input, as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - score_tile
     - truss_pos
     - score_tile_eco
     - truss_pos_eco
   * - Setup slack, worst
     - +1.115 ns
     - +0.210 ns
     - +1.103 ns
     - +0.195 ns
   * - Hold slack, worst
     - +0.098 ns
     - +0.090 ns
     - +0.097 ns
     - +0.112 ns
   * - Synthesized cells
     - 4,720
     - 8,098
     - 4,726
     - 9,453
   * - Registers
     - 822
     - 2,196
     - 841
     - 2,452
   * - Power, workload
     - 12.2 mW
     - 71.4 mW
     - 12.4 mW
     - 74.1 mW
   * - Static IR drop
     - 0.022%
     - 0.36%
     - 0.022%
     - 0.38%
   * - Cells added / removed / resized / moved
     - 
     - 
     - 235 / 66 / 0 / 0
     - 1,886 / 60 / 0 / 0
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The frozen levels' figures equal those of top-signoff-4 and tile-signoff-2,
and the ECO levels' those of tile-eco-1 and top-eco-1: the flows repeat exactly
at a fixed thread count.

Release bars
------------

``signoff run --release`` was run on each level's result of this run, from
the same clone, each into its own folder under build/release::

    SIGNOFF PASS score_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 31 passed; not applicable: lock, rebuilt, faults

At the top the release leaves out the kit's extra DRC rules (a release of over
10,000 cells), which the whole runs above include. ``make handoff`` then built
the hand-off views of both the frozen design and the ECO in the same clone (28
views each, build/handoff/frozen and build/handoff/eco).
