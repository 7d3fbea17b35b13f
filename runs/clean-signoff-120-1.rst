clean-signoff-120-1: the grade, its metal revision and its low-power revision from clean build folders
=======================================================================================================

This run shows that ``make signoff-120``, ``make signoff-120-metal`` and
``make signoff-120-lp`` work from a clean checkout, as ``make release-120``
and ``make release-120-lp`` run them from two clones side by side. Two fresh
clones of commit 79c81cd, each with an empty build folder, ran at
``NUM_CORES=8`` from 14:43 on 2026-12-24: one ``make signoff-120`` and then
``make signoff-120-metal``, the other ``make signoff-120-lp``.

Both levels of the grade and of the low-power revision were laid out from RTL,
took the receiver mend on the top's spares and gave SIGNOFF PASS, with their
idle power runs, by 17:04::

    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS truss_pos_120_lp: 32 passed; not applicable: rebuilt, faults

Each ``record`` item passed, so the figures lie within the tolerance of
runs/signoff.csv: setup +0.617 ns and hold +0.091 ns at the grade's top,
+0.524 ns and +0.076 ns at the low-power revision's, whose workload power is
71.958 mW.

Own checks: two misses and their fixes
--------------------------------------

Both makes then stopped in their own checks, after every sign-off item had
passed. The grade's own checks proved the receiver mend's delta on the
grade's and on the low-power revision's top netlists, and the second needs a
synthesis that reads the low-power tile's views, which only the low-power
revision lays out::

    ERROR: [LIB-001] cannot read .../build/score_tile_120_lp/views/score_tile_slow.lib: No such file or directory (os error 2)
    make[1]: *** [Makefile:250: grade-own-checks] Error 2

The low-power revision's own checks stopped the same way on the grade tile's
views. Commit 461d593 splits the delta's equivalence into
``mend-delta-equiv-grade`` and ``mend-delta-equiv-lp``, and each
configuration's own checks run their own part; ``mend-delta-equiv``, which CI
runs, still runs both. The low-power part then stopped in the delta applier,
which read the grade's tile library for every netlist::

    delta refused: [Errno 2] No such file or directory: '.../build/score_tile_120/views/score_tile_slow.lib'

Commit c90cb09 gives the low-power part an applier with the revision's own
libraries. These two commits change only own-check targets. The clones took them and ran
the rest of each recipe in the same build folders, the first at 461d593 and
the second at c90cb09:
``make grade-own-checks``, ``make grade-own-checks-fail`` and
``make signoff-120-metal`` in the first, and ``make lp-own-checks`` and
``make lp-own-checks-fail`` in the second. Every make exited 0, and every
companion ended "seen to fail as it should".

.. list-table::
   :header-rows: 1

   * - Own check
     - Grade
     - Low-power revision
   * - four-state (RTL, final netlists)
     - pass (36 sources; 8)
     - pass (37 sources; 8)
   * - scan shift
     - pass, 1,454, 1,454, 1,458, 1,453 flops; tile 841
     - pass, 1,455, 1,455, 1,459, 1,454 flops; tile 842
   * - idle power ratio
     - pass, 7.2%
     - pass, 8.7%
   * - DC EM, tile and top
     - pass, 0.074, 0.179
     - pass, 0.075, 0.150
   * - utilization
     - pass, 54.5%
     - pass, 54.0%
   * - flat timing
     - pass, 4 mode and corner sessions
     - pass, 4 mode and corner sessions
   * - read offset
     - pass, 0.253 to 0.289 ns
     - pass, 0.225 to 0.261 ns
   * - clock gates, tile and top
     -
     - pass, 87 and 165 gates
   * - equivalence, with the mend's delta
     - EQUIVALENT; companions NOT-EQUIVALENT
     - EQUIVALENT; companions NOT-EQUIVALENT

These figures are those of run mend-2 (runs/receiver_mend/mend-2.rst).

Metal revision
--------------

``make signoff-120-metal`` built the metal revision on the grade's routed top
with spares (its own delta and then the mend's, on spare cells), wrote the
base's digests and the mask list (13 of 57 layers differ, Metal1 to Metal5
and Via1 to Via4 with their fill), and signed it off at 18:12::

    SIGNOFF PASS truss_pos_120_metal: 34 passed

Setup +0.617 ns and hold +0.091 ns, as the grade's top, and 82.775 mW. Its
idle run, ``metal-own-checks`` and ``metal-own-checks-fail`` followed, with
the same four-state, scan, power ratio, EM, utilization and flat-timing
results as the grade's, and make exited 0 at 18:26.

Notes
-----

The first clone's make chain went on to ``make signoff-120-metal`` after
``make signoff-120`` had stopped, so the metal revision's layout was built
while the grade's own checks ran in the same build folder, each writing its
own output folders. The second ``make signoff-120-metal`` found every layout
up to date, and sign-off refused a second run in the metal revision's output
folder, which the first one was still using. Its result above is that of the
first chain.

The frozen design and the ECO are not part of this run (run clean-signoff-2).
The release bars were not run.
