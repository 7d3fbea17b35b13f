release-1.1: the released design and the 120 MHz grade from one commit
========================================================================

One ``make release`` of all six configurations would run the two parts one
after the other, about 4.4 hours by the wall times below, so the released
design's and the grade's release targets ran side by side on 2026-12-21, each
in a fresh clone of commit 9f4b8c5 placed beside the locked files, each with an
empty build folder under /var/cache, both at ``NUM_CORES=8``:

.. list-table::
   :header-rows: 1

   * - Command
     - Configurations
     - Wall time
     - Exit
   * - ``make release-released NUM_CORES=8``
     - score_tile, truss_pos, score_tile_eco, truss_pos_eco
     - 17:40 to 20:25 (165 minutes, 9,895 s)
     - 0
   * - ``make release-120 NUM_CORES=8``
     - score_tile_120, truss_pos_120
     - 17:40 to 19:22 (102 minutes, 6,128 s)
     - 0

Commit 9f4b8c5 holds the layout sources of commit 91113bc unchanged; it adds
the grade's four-state companion (``grade-four-state-fails``), records and
documents. A first pair of release runs of commit 91113bc (14:26 to 17:15 and
14:26 to 16:13, the same day, both exit 0) gave the same verdicts and the same
``figures:`` lines, but that commit had no four-state companion for the grade,
so its release target did not run one. The run recorded here did.

Each target builds its levels from RTL to GDS, runs their whole sign-off, the
idle power runs, every own check and its companion, and last the release bars
(``signoff run --release``) on its levels side by side. ``release-released`` is
``make release`` with the four released configurations, and ``release-120``
with the grade's two; ``make release`` runs all six.

The whole runs gave::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: frozen, rebuilt, faults

and the release bars, each into its own folder under build/release::

    SIGNOFF PASS score_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: frozen, rebuilt, faults

The lock and record items passed at every level. The grade's figures equal
those of its earlier runs at commit 70f71a8 (tile-120-2 and top-120-1) and of
the first release run of 91113bc to every digit of their ``figures:`` lines
(for example tile setup 0.21662 ns, top setup 0.51471 ns, top hold
0.088592 ns, 2.0761 M events/s), since the flows repeat exactly at a fixed
thread count and no layout input changed between these commits;
runs/signoff.csv holds them. The released design's figures equal those of release-1.0.1 to the digits
that runs/signoff.csv keeps (setup +1.115 / +0.210 / +1.103 / +0.195 ns, hold
+0.098 / +0.090 / +0.097 / +0.112 ns, mutants 28 of 30 / 27 of 30 / 28 of 30
/ 27 of 30), so its layouts are those of release 1.0.1 and its rows in that
file were left as they are.

The 120 MHz grade
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - score_tile_120
     - truss_pos_120
   * - Setup slack, worst
     - +0.217 ns (``rd_en`` into A_WEN)
     - +0.515 ns (func; shift +0.804)
   * - Hold slack, worst
     - +0.114 ns
     - +0.089 ns
   * - Synthesized cells, registers
     - 4,729; 841
     - 9,486; 2,452
   * - Power, workload
     - 13.6 mW
     - 82.2 mW
   * - Static IR drop
     - 0.028%
     - 0.415%
   * - Event rate
     -
     - 2.076 M events/s (at least 1.875)
   * - Mutants caught, all / control (whole run)
     - 28 of 30 / 20 of 20
     - 27 of 30 / 17 of 20
   * - DRC, LVS
     - clean
     - clean

The grade's own checks (``make grade-own-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - four-state (RTL, final netlists)
     - pass (34 sources; 8 sources)
   * - scan shift, the four chains and the tile's chain
     - pass, 1,454, 1,454, 1,454 and 1,453 flops; 841
   * - idle power ratio
     - pass, 5.8% (2.680 mW against 46.522 mW)
   * - DC EM, worst ratio to the limit
     - pass, tile 0.106, top 0.178
   * - utilization
     - 54.5%
   * - clock report, both levels
     - pass (reported)
   * - flat timing, both modes at slow and fast
     - pass: setup +0.269 ns (func, slow), +0.803 ns (shift, slow), hold
       +0.089 ns
   * - read offset
     - pass, 0.237 ns or more (at most 0.275 ns)
   * - white-box gate assertions at 8.333 ns
     - pass, 12 of 12 runs
   * - tile and top equivalence
     - ``Verdict: EQUIVALENT (exit 0)`` at both levels

``make grade-own-checks-fail`` saw every companion fail on its damaged input:
four-state (the register file without ``stat_busy``'s reset: ``unknown:
stat_busy``), scan shift, power ratio, both EM companions, utilization, clock
report, flat timing, read offset (the 105 MHz tile, worst 0.032 ns) and both
equivalence companions (``Verdict: NOT-EQUIVALENT (exit 1)``).

At the release bars, which count the main bench alone, the grade's tile caught
27 of 30 mutants and 18 of 20 in control logic, with slot 1's best x, the
running best's reset, ``write_data``'s reset, ``report_valid`` stuck at 1 and
``best_slot`` stuck at 0 surviving; the test plan gives the reasons.

``make handoff-g120`` was run afterwards on this run's build folder (same
commit, 8 s) and wrote the grade's views with the sign-off verdict PASS in
their reports.

The released design
-------------------

Every own check of the frozen design and of the ECO passed, with the figures of
release-1.0.1: four-state, scan shift (1,371, 1,371, 1,371 and 1,370 flops;
1,454, 1,454, 1,454 and 1,453 at the ECO), idle power ratio 5.0% and 5.6%, DC
EM 0.071 / 0.154 and 0.069 / 0.161, utilization 53.9% and 54.5%, the clock
report, flat timing, the gate assertions and the top's equivalence
(``Verdict: EQUIVALENT (exit 0)``). Every companion failed on its damaged
input. The scan check's tracer changed in commit 91113bc (buffers and
inverters on a chain's last link no longer count towards its exit depth); it
gave the released chains the same lengths as before.

CI and hand-off
---------------

``make ci`` is not part of a release. CI on a clean clone of commit 9f4b8c5
passed in 985 s. Through ``.ci/run`` with an empty home folder, in a fresh
clone of commit 3372c56 (the same sources with earlier records), it passed all 25 steps in
1,001 s (16.7 minutes) while the released design's release target shared the
machine. On commit b8f27a8, while the grade's development runs shared it, it
had passed in 951 s.

``make handoff-frozen`` and ``make handoff-eco`` were run afterwards on this
run's build folder of the released design (same commit, 19 s together) and
wrote both views with the sign-off verdict PASS in their reports.

Beside sign-off
---------------

On the grade's chip GDS of this run, the kit's strict antenna deck gave no
marker in 36.6 minutes, and the kit's DRC runner gave, outside its extra-rules
table, only the markers that the released top gave: 8,204 off-grid pin shapes
inside the kit's SRAM and I/O layouts and 820 recommended Pad.fR markers at
the bond pads. Its extra-rules table (``sg13g2_maximal``) had given no result
after 146 minutes and was stopped; sign-off's DRC, which runs the kit's main and
extra rules, passed at both grade levels. Record: runs/truss_pos_120/extra-drc-1.rst
(run top-120-extra-drc-1).
