mend-comments-1: the four mended tops on the mend's corrected comments
=======================================================================

Commit 75c2f01 changed comment text alone in two inputs of the mended
syntheses and layouts: the comments above ``u_ev_frame_reset_sync`` in
rtl/clock_reset.sv and in rtl/truss_soft_reset_sync.sv, both written by
eco/receiver_release_rtl.patch, and the ``comment`` of
eco/receiver_delta.json. Each now says that the frame logic's reset asserts
only at a falling ``ev_clk`` edge once the copy of ``rst_ev_n`` is high again,
and at once for a soft reset before then, as the interface specification
states (Event input, Release windows). This run built and signed off the four
tops that take these files, ``truss_pos_eco``, ``truss_pos_120``,
``truss_pos_120_metal`` and ``truss_pos_120_lp``, with their tiles, idle runs
and own checks, on that commit.

The run
-------

Three clones of commit 75c2f01 ran side by side at ``NUM_CORES=8`` from 20:43
on 2026-12-24:

- ``make signoff-eco`` with an empty build folder: both frozen levels laid
  out from RTL, the ECO on the frozen databases at both levels, sign-off of
  both ECO levels, their idle runs and the ECO's own checks. make exited 0 at
  22:53.
- ``make signoff-120`` and then ``make signoff-120-metal``, in the build
  folder of run clean-signoff-120-1's first clone (commit 571033a's state).
  The grade's top was signed off at 22:32 and the metal revision at 23:55;
  make exited 0 at 00:08 on 2026-12-25.
- ``make signoff-120-lp``, in the build folder of that run's second clone.
  make exited 0 at 22:53.

In the two reused build folders each stage ran again where the content of its
inputs had changed, as the flow decides stage by stage; the flow's own stages
of the tiles and bases also ran again, because the fresh clones' scripts are
newer than their results. Every sign-off run and own check ran again.

::

    SIGNOFF PASS score_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS truss_pos_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS truss_pos_120: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS score_tile_120_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS truss_pos_120_lp: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS truss_pos_120_metal: 34 passed

Each ``record`` item passed. Every figure of runs/signoff.csv for these seven
levels came out the same in the run's reports (compared to six significant
digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack (ns)
     - Hold slack (ns)
     - Workload power (mW)
   * - score_tile_eco
     - +1.103
     - +0.097
     - 12.449
   * - truss_pos_eco
     - +0.201
     - +0.105
     - 74.112
   * - score_tile_120
     - +0.159
     - +0.099
     - 13.547
   * - truss_pos_120
     - +0.617
     - +0.091
     - 82.774
   * - truss_pos_120_metal
     - +0.617
     - +0.091
     - 82.775
   * - score_tile_120_lp
     - +0.261
     - +0.101
     - 12.132
   * - truss_pos_120_lp
     - +0.524
     - +0.076
     - 71.958

Same netlists and layouts
-------------------------

The mended source copies that make builds from the patch (eco_mend, metal_mend
and lp_mend) were built at 571033a and at 75c2f01 and compared with
``diff -r``: they differ in the two comments alone.

- Synthesis ran again on the changed sources and gave netlists equal byte
  for byte to those of 571033a: ``truss_pos_120_mend``,
  ``truss_pos_120_lp_mend`` and ``truss_pos_120_metal`` (compared with
  ``cmp`` against copies saved from the reused build folders before the run),
  and ``truss_pos_eco`` (the synthesis command of this run repeated on the
  source copy of 571033a).
- The mend's delta stage ran again on the changed delta file in the grade's
  and the low-power revision's tops and, after the metal revision's own
  delta, in the metal revision's. Each wrote a database with the same
  checksum as before, so the flow kept the routed databases that follow it.
- The routed DEF, netlist and SPEF of ``truss_pos_120``,
  ``truss_pos_120_lp`` and the three mended tops are the same byte for byte
  as the saved copies (``cmp``), and their GDS and the three mended chip GDS
  are the same shape for shape (KLayout's LayoutDiff, which was seen to
  report a difference between the grade's base and its mended top).
- ``truss_pos_eco`` had no earlier build folder on this machine. Its netlist
  is the same as 571033a's (above), and its sign-off figures are those of
  runs/signoff.csv.

Own checks
----------

All own checks passed with the figures of runs clean-signoff-2 and
clean-signoff-120-1, and every companion that the targets run ended "seen to
fail as it should" (``signoff-eco`` runs the ECO's two scan companions and
its equivalence companion; the grade's, the metal revision's and the
low-power revision's lists run theirs).

.. list-table::
   :header-rows: 1

   * - Own check
     - ECO
     - Grade
     - Metal revision
     - Low-power revision
   * - four-state (RTL; final netlists)
     - pass (36; 8)
     - pass (36; 8)
     - pass (36; 8)
     - pass (37; 8)
   * - scan shift, top chains; tile
     - 1,455, 1,455, 1,456, 1,453; 841
     - 1,454, 1,454, 1,458, 1,453; 841
     - 1,454, 1,454, 1,458, 1,453; the grade's tile
     - 1,455, 1,455, 1,459, 1,454; 842
   * - idle power ratio
     - 5.7%
     - 7.2%
     - 7.2%
     - 8.7%
   * - DC EM, tile and top
     - 0.069, 0.161
     - 0.074, 0.179
     - 0.074, 0.179
     - 0.075, 0.150
   * - utilization
     - 54.5%
     - 54.5%
     - 54.5%
     - 54.0%
   * - flat timing, 4 mode and corner sessions
     - pass
     - pass
     - pass
     - pass
   * - read offset
     -
     - 0.253 to 0.289 ns
     -
     - 0.225 to 0.261 ns
   * - clock gates, tile and top
     -
     -
     -
     - 87 and 165 gates
   * - equivalence, with the mend's delta where the target runs it
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (revision and its delta)
     - EQUIVALENT

The TopMetal2 space check (``make check-tm2-space``, pointed at this run's
five chip GDS files, the frozen top's from the ECO's build folder) failed as
before, on the one known miss in each: 4.210 um over a run of 60.72 um at
(330.36, 2580.89).

Not run
-------

The frozen design's sign-off and own checks (``make signoff`` beyond
``signoff-eco``) were not run again: the frozen design does not take the
changed files. The release bars and a release run from fresh clones were not
run.
