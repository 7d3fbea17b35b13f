release-1.3: the low-power revision of the 120 MHz grade
=========================================================

The three release targets ran side by side on 2026-12-22, each in a fresh
clone of commit f9728b7 placed beside the locked files, each with an empty
build folder under /var/cache, all at ``NUM_CORES=8`` and with
``RELEASE_BAR_JOBS=1``, so that each target ran its release bars one at a
time and at most three bars shared the machine. The low-power target was
given ``SIGNOFF_RECORD=--record``, so that its whole runs write the
revision's rows of runs/signoff.csv; they came out equal to the committed
rows of tile-lp-5 and top-lp-4 to every digit, and the clone's files did not
change.

.. list-table::
   :header-rows: 1

   * - Command
     - Configurations
     - Wall time
     - Exit
   * - ``make release-released NUM_CORES=8 RELEASE_BAR_JOBS=1``
     - score_tile, truss_pos, score_tile_eco, truss_pos_eco
     - 09:14 to 14:21 (307 minutes, 18,427 s)
     - 0
   * - ``make release-120 NUM_CORES=8 RELEASE_BAR_JOBS=1``
     - score_tile_120, truss_pos_120, truss_pos_120_metal
     - 09:14 to 14:11 (297 minutes, 17,820 s)
     - 0
   * - ``make release-120-lp NUM_CORES=8 RELEASE_BAR_JOBS=1 SIGNOFF_RECORD=--record``
     - score_tile_120_lp, truss_pos_120_lp
     - 09:14 to 12:02 (168 minutes, 10,052 s)
     - 0

An earlier start of the same three targets from clones of f9728b7 was cut
off when its machine was shut down, before any target had ended; no result
of it is used, and its build folders were lost with the machine.

The whole runs gave::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS truss_pos_120_metal: 34 passed
    SIGNOFF PASS score_tile_120_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS truss_pos_120_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

(the revision's record items wrote the figures rather than compare them; the
grade's compared theirs with runs/signoff.csv and passed), and the release
bars, each into its own folder under build/release::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS truss_pos_120_metal: 34 passed
    SIGNOFF PASS score_tile_120_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS truss_pos_120_lp: 31 passed; not applicable: frozen, rebuilt, faults

No process was killed for memory; the logs hold no such message.

Figures
-------

From the whole runs' ``figures:`` lines (slack in ns at sign-off's worst mode
and corner, power in the sustained workload):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power (mW)
     - Equal to
   * - score_tile / truss_pos
     - +1.1147 / +0.21009
     - +0.098132 / +0.090424
     - 12.199 / 71.384
     - release 1.1 and 1.2
   * - score_tile_eco / truss_pos_eco
     - +1.1034 / +0.19469
     - +0.097287 / +0.11237
     - 12.449 / 74.097
     - release 1.1 and 1.2
   * - score_tile_120 / truss_pos_120
     - +0.15873 / +0.6183
     - +0.09913 / +0.098065
     - 13.547 / 82.781
     - release 1.2 (tile-120-3, top-120-2)
   * - truss_pos_120_metal
     - +0.6183
     - +0.098065
     - 82.782
     - release 1.2 (metal-1)
   * - score_tile_120_lp / truss_pos_120_lp
     - +0.26137 / +0.5245
     - +0.10115 / +0.076163
     - 12.132 / 71.965 (goals 12.26 / 75.72)
     - tile-lp-5, top-lp-4

Every figure equals the committed row of runs/signoff.csv, so no row
changed. The tops run 2.0761 M events per second at 120 MHz (at least
1.875).

Own checks
----------

Every own check of the three targets passed, and every companion failed on
its damaged input (``seen to fail as it should``): 12 in the released
design's target, 20 in the grade's and the metal revision's, and 18 in the
low-power revision's. Those of the revision: four-state after reset on its
design file (``unknown: stat_busy`` with the reset taken out), scan shift, the
clock-gate test enable tied low, the spare flops, idle power ratio, DC EM and
its shapes, utilization, clocks, flat timing, the late read offset, the
clock-gate check, the read pins, equivalence at both levels and the
saturation run. The revision's own figures equal those of tile-lp-5 and
top-lp-4: idle ratio 8.7% (3.168 mW against 36.271 mW of standard cells),
scan chains of 1,455, 1,455, 1,455 and 1,454 flops and the tile's 842.

Result link and hand-off
------------------------

After the target had ended, the grade's endpoint survey ran on the
revision's signed-off layouts in its clone (``make grade-timing-only`` with
the revision's sign-off folders and ``GRADE_TIMING_ONLY`` under
build/checks_120_lp), four flat sessions of both levels, which passed. The
result link against ``res_clk`` at the pins, worst over ``res_data`` and
``res_valid``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow_1p08V_125C
     - +2.235 ns (``res_data[6]``)
     - +2.230 ns (``res_data[4]``)
   * - fast_1p32V_m40C
     - +2.938 ns (``res_data[6]``)
     - +2.637 ns (``res_data[4]``)

The same sessions gave functional setup +0.260 ns at slow and hold +0.076 ns
at fast, as sign-off did; the release's read-offset check gave 0.225 to
0.261 ns.

``make handoff-lp`` in the same clone wrote the revision's views (GDS, LEF,
Liberty of the tile at three corners, netlists, SPEF, SDC per mode, pad list
and pad timing, timing, power and IR reports) in build/handoff/lp/, with the
sign-off verdict PASS in its reports and the idle ratio 8.7%. Its power-ratio
report notes that the idle runs give no idle-window figures, so the window
is not checked there; the own check's idle run is the one above.

Not run in this release: the kit's strict antenna deck and standalone DRC
runner, which ran on the same layouts' chip GDS before it (metal-kit-decks-1,
lp-kit-decks-1).
