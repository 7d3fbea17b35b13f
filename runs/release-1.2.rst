release-1.2: spare cells in the grade's base, and its metal revision
=====================================================================

The released design's and the grade's release targets ran side by side on
2026-12-22, each in a fresh clone of commit fe61569 placed beside the locked
files, each with an empty build folder under /var/cache, both at
``NUM_CORES=8``. The grade's target was given ``SIGNOFF_RECORD=--record``, so
that its whole runs renew the grade's and the metal revision's rows of
runs/signoff.csv, which the spares had moved (the top's cell area by 4.6%).

.. list-table::
   :header-rows: 1

   * - Command
     - Configurations
     - Wall time
     - Exit
   * - ``make release-released NUM_CORES=8``
     - score_tile, truss_pos, score_tile_eco, truss_pos_eco
     - 01:07 to 03:12 (125 minutes, 7,496 s)
     - 2 (one release bar killed for memory, below)
   * - ``make release-120 NUM_CORES=8 SIGNOFF_RECORD=--record``
     - score_tile_120, truss_pos_120, truss_pos_120_metal
     - 01:07 to 03:11 (124 minutes, 7,446 s)
     - 0

A first pair of these runs, of commit a731e48, was stopped after two minutes
when the metal stage gained its hold repair (commit fe61569); no result of it
is used.

``release-120`` builds the grade's two levels from RTL to GDS with their
spares, runs their whole sign-off, the idle runs and the grade's own checks
and companions, then the metal revision: the delta on the grade's routed top,
its layout and chip GDS, the base's digests and the mask list, its whole
sign-off, idle run, own checks and companions, and last the release bars on
the three configurations side by side.

The whole runs gave::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS truss_pos_120: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS truss_pos_120_metal: 33 passed; not applicable: record

(the grade's record items wrote the figures rather than compare them), and the
release bars, each into its own folder under build/release::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS truss_pos_120_metal: 34 passed

The two targets reached their release bars within a minute of each other, so
seven sign-off runs shared the machine's 47 GB. The kernel killed the release
bar of ``truss_pos_eco`` for memory (``Out of memory: Killed process 16638
(python3)``, 6.4 GB resident), and ``make release-released`` exited 2 with the
other three bars passed. That bar was run again alone in the same clone and
build folder, ``signoff run signoff/truss_pos_eco.toml --release`` from 03:14
to 03:36 (1,291 s), and gave the line above. Nothing was rebuilt between the
two. Two release targets that run side by side should not reach their bars
together.

The figures of the grade's and the metal revision's whole runs equal those of
tile-120-3, top-120-2 and metal-1 to every digit of their ``figures:`` lines
(tile setup 0.15873 ns and hold 0.09913 ns; top and metal setup 0.6183 ns,
hold 0.098065 ns, 2.0761 M events/s), and runs/signoff.csv now holds them.
The released design's whole runs gave the figures of release 1.1 (setup
+1.115 / +0.210 / +1.103 / +0.195 ns for score_tile, truss_pos, score_tile_eco
and truss_pos_eco), and their rows of runs/signoff.csv did not change.

The metal revision in the release run
-------------------------------------

The rebuilt item found both digests of the freshly built base equal to the
committed ones, so the base of this release is the base that was signed off.
The metal stage took the same nine spares, rerouted the same 38 nets on Metal2
to Metal4 with 13,969 other nets and every cell held, and needed no hold
repair::

    ECO: 18 nets routed anew on Metal2 to Metal4, 1787.6 um of wire, 20 nets with a branch added; 13969 other nets and every cell held
    ECO: worst setup slack through the new nets at slow: 4.546
    ECO: worst hold slack through the new nets at fast: 0.237
    ECO: 0 spare delay gates used for hold
    layer digests: 10 of 57 layers differ (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)

Own checks
----------

Every own check of the grade and of the metal revision passed, and all 20 of
their companions failed on their damaged inputs (``seen to fail as it
should``), among them the scan check's two, the read offset's two (0.032 ns
on the 105 MHz tile, 0.822 ns with delay gates on the read registers'
leaves), both equivalence companions of the metal revision and the saturation
run on the grade's RTL (``DROPS reads 0004 after the burst``).

.. list-table::
   :header-rows: 1

   * - Check
     - 120 MHz grade
     - Metal revision
   * - four-state
     - 34 control outputs (RTL), 8 sources (netlists)
     - the same
   * - scan shift
     - 1,454, 1,454, 1,454, 1,453 and the tile's 841; spares unused
     - the same chains
   * - idle power ratio
     - 7.2%
     - 7.2%
   * - DC EM
     - 0.074 (tile), 0.179 (top)
     - the same
   * - utilization
     - 54.5%
     - 54.5%
   * - flat timing
     - pass
     - pass
   * - read offset
     - 0.253 to 0.289 ns
     - the grade's tiles
   * - equivalence
     - tile and top EQUIVALENT
     - metal synthesis and delta EQUIVALENT
   * - saturation
     - 
     - short and full runs BENCH PASS

Not run in this release: the kit's standalone DRC runner and the strict
antenna deck, on either the grade's base with spares or the metal revision.

Hand-off
--------

``make handoff-g120 handoff-metal`` in the grade's clone and ``make
handoff-frozen handoff-eco`` in the released design's, on this run's build
folders, wrote each set of views (GDS, LEF, Liberty of the tile at three
corners, netlists, SPEF, SDC per mode, pad list and timing, reports) with the
sign-off verdict PASS in their reports. The metal revision's set is in
build/handoff/metal/.
