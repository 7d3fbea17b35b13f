mend-1: the receiver mend in the ECO, the grade, the metal revision and the low-power revision
==============================================================================================

A dropped frame whose ``ev_frame`` fell in the last two ``ev_clk`` cycles
before a soft reset took effect was never counted in ``DROPS`` and never set
``IRQ_STATUS.drop``. The frame logic that decodes a drop sat on ``rst_ev_n``,
which the soft reset asserts asynchronously, while ``drop_toggle`` sits on the
chip reset. When ``rst_ev_n`` fell between the capture of the falling byte and
the ``ev_clk`` edge that flips the toggle, the frame state was cleared first,
and the toggle's input changed at whatever phase of ``ev_clk`` the soft reset
came. The frozen design of release 1.0.1 keeps this behaviour, as the ECO rule
requires.

Fix
---

The mend (eco/receiver_rtl.patch) gives the twelve frame flops of
``u_event_receiver`` (the four frame bits, ``previous_frame``,
``frame_active``, ``frame_discard`` and ``byte_count``) a reset of their own,
``rst_ev_frame_n``, from ``u_ev_frame_reset_sync``: two flops on ``ev_clk``
and the chip reset that take the soft reset as data. That reset asserts two
``ev_clk`` edges after the soft reset, after any drop in flight has flipped
the toggle, and releases two edges after the soft reset ends, as the write
side does. The FIFO's write side, ``ev_ready`` and the byte registers stay on
``rst_ev_n`` and ``u_ev_reset_sync``, so they still clear at once and with
``ev_clk`` stopped.

Two shapes that used fewer flops were built first and dropped, both on
sign-off's crossings check of the grade's mended top:

#. A frame stage behind ``u_ev_reset_sync``'s first stage, which moved to the
   chip reset: ``stage 1 of 2 (u_clock_reset.u_ev_reset_sync.first_stage)
   must feed one flip-flop of its own clock and nothing else``. The two flops
   behind it could resolve one metastable sample differently.
#. The second stage sampling a tie high, released through an AND with the
   frame stage: the second stage was then a one-stage reset chain, and an
   entry with ``stages = 1`` is refused (``stages is 2 or more``).

Layouts
-------

The ECO on the frozen databases was run again with the mended top
synthesized, at ``NUM_CORES=8``. The cone patch copied the new flops' clock
mux at first, which left a clock without a tree (``the clock net eco_net_3 of
new flops has no tree``); it now maps a new register's clock to the cell of the
same name and kind in the start design (``clock _00177_ of new registers is
_00177_ of u_clock_reset.u_ev_clock_mux.u_cell``). The top ECO adds 1,963
cells (at most 2,400) and removes 60, and the frame synchronizer's two flops
join the scan chains (258 new flops, chains of 614, 614, 614 and 611 top
flops).

The grade, the metal revision and the low-power revision take the delta
eco/receiver_delta.json on the spare cells of their routed tops (flow/mend,
and flow/truss_pos_120_metal after the metal revision's own delta). Each top
has one spare flop on ``ev_clk``, so the second flop of the synchronizer is
the nearest spare flop on ``clk``, whose clock pin moves to the nearest
``ev_clk`` leaf with room for a sink. From build/truss_pos_120_mend/delta.txt::

    mend_frame_first       flop   spare_spine_r04c0_flop        279.2 um from its pins
    mend_frame_second      flop   spare_spine_r05c0_flop        161.8 um from its pins
    mend_frame_bypass      mux2   spare_spine_r03c1_mux2         61.8 um from its pins
    mend_frame_reset_a     buf4   spare_spine_r03c1_buf4         28.3 um from its pins
    mend_frame_reset_b     buf2   spare_spine_r03c1_buf2         27.1 um from its pins
    Clock pins moved to another tree (1)
      mend_frame_second (spare_spine_r05c0_flop) from clknet_leaf_11__00178_ to clknet_leaf_18__00177_

The low-power revision took the same spares, with its first flop 434.8 um from
its pins and the clock pin moved from ``clknet_leaf_44__00178_`` to
``clknet_leaf_19__00177_``.

The delta's scan links put both spare flops into the chain of
``u_ev_reset_sync``, between its first and second stage, since the project's
scan check refused the first layouts (``spare flop
truss_pos/spare_spine_r04c0_flop is used (Q drives spare_spine_r05c0_flop/D,
D on net4253) but in no scan chain``). Taking the scan enable from the flop
before them put ten loads on ``rebuffer3214`` (at most 8, sign-off's electrical
check in shift mode), so each spare now takes the nearest net of the scan
enable's tree with room for a load (``net3884`` and ``net5412`` in the
grade).

Two of the ``rst_ev_n`` tree nets that lose a frame flop run on Metal5
(``net3849`` and ``net4747`` in the grade, ``net3978`` and the old clock leaf
in the low-power revision). The routing stage stopped on them at first
(``net net3849 loses a pin and has wire above Metal4``), then on three held
nets that the router moved on Metal5 to make way, then on ``_00179_``, which
gained a branch and changed on Metal5. The stage now routes such nets anew up
to Metal5 (``METAL_REROUTE_TOP_LAYER``), lets the router move other nets below
TopVia1 (``METAL_LET_MOVE``), and still stops on any change above Metal5. The
mend therefore changes Metal1 to Metal5 and Via1 to Via4; the metal
revision's own change stays in Metal1 to Metal4. From the stages' logs::

    grade:     19 nets routed anew on Metal2 to Metal4 (2 of them up to Metal5), 4227.5 um of wire, 6 nets with a branch added, 0 nets moved to make way; 13978 other nets and every cell held
    metal:     37 nets routed anew on Metal2 to Metal4 (2 of them up to Metal5), 6015.1 um of wire, 26 nets with a branch added, 0 nets moved to make way; 13949 other nets and every cell held
    low-power: 17 nets routed anew on Metal2 to Metal4 (2 of them up to Metal5), 4311.4 um of wire, 6 nets with a branch added, 1 nets moved to make way; 11767 other nets and every cell held

(The metal revision's line counts its own nine gates' nets too.) Timing
through the new nets, extracted, in the grade: setup +8.922 ns at slow and
+9.739 ns at fast, hold +0.419 and +0.143 ns (low-power revision +0.485 and
+0.170 ns); no spare delay gate was needed in any of the three. ``make mask-list-120`` on the metal revision's chip
GDS against the base's committed digests: 13 of 57 layers differ (Metal1 to
Metal5, Via1 to Via4, with their fill), and the base layers equal the base's.

.. image:: truss_pos_120_mend.png
   :width: 480

The grade's mended top around the change, new nets highlighted (make
truss_pos_120_mend-picture).

.. image:: truss_pos_120_lp_mend.png
   :width: 480

The same for the low-power revision (make truss_pos_120_lp_mend-picture).

Checks
------

``make mend-delta-equiv`` proved the delta on the grade's and on the
low-power revision's synthesized base netlists equal to their mended RTL
(``Verdict: EQUIVALENT (exit 0)`` both), and ``make
truss_pos_120_metal-delta-equiv`` the metal revision's two deltas. The
companions fail: the delta with the synchronizer's input tied high ends
``NOT-EQUIVALENT``, and a delta that names the wrong reset tree is refused
(``driven from u_clock_reset.u_ev_reset_sync.u_bypass/X, not from ...``).

The bench's drop sweep (test plan, Drops before a soft reset) fails on the
ECO's unmended RTL at both clock periods, 16 of 39 drops lost, and passes on
the three mended copies. Sign-off's gate-level check ran it on each mended
top's netlist (39 points in each ``soft_reset`` log).

Sign-off
--------

Whole runs in one clone, each with ``--record``: the tiles (side by side) and
the ECO top at commit 98ea2ad, the three spare-cell tops (side by side) at
commit 0aedf21, whose changes after 98ea2ad are the scan links, CI and
documents::

    SIGNOFF PASS score_tile_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS score_tile_120: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS score_tile_120_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS truss_pos_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS truss_pos_120_metal: 33 passed; not applicable: record
    SIGNOFF PASS truss_pos_120_lp: 31 passed; not applicable: rebuilt, faults, record

The tiles did not change and their figures equal the committed ones. The
three spare-cell tops were signed off again after the scan links, and the
lines and figures here are those runs'. The tops' figures, before (release
1.3) and after:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Synthesized cells
   * - truss_pos_eco
     - +0.195 / +0.204
     - +0.112 / +0.100
     - 74.097 / 74.116
     - 9,453 / 9,499
   * - truss_pos_120
     - +0.618 / +0.618
     - +0.098 / +0.098
     - 82.781 / 82.779
     - 9,452 / 9,468 (the layout keeps the base's cells and uses 5 spares)
   * - truss_pos_120_metal
     - +0.618 / +0.618
     - +0.098 / +0.098
     - 82.782 / 82.780
     - 9,479 / 9,446 (the mended metal RTL's synthesis; the layout is the base's)
   * - truss_pos_120_lp
     - +0.525 / +0.524
     - +0.076 / +0.076
     - 71.965 / 71.964 (goal 75.72)
     - 7,360 / 7,389 (the layout keeps the base's cells and uses 5 spares)

The frozen check of the three spare-cell changes holds the base layers,
ports, pins, outline and clock tree of each base and every layer from TopVia1
up, and adds, removes, moves and resizes no cell; its except list names the
one spare flop whose clock pin moves trees. Each top has 14 (ECO 18) more
endpoints under the constraints' existing exceptions (excepted_endpoints in
runs/signoff.csv), which sign-off's exceptions check passed; they were not
listed one by one.

Own checks
----------

After the whole runs and the idle power runs, ``make eco-own-checks``,
``grade-own-checks``, ``metal-own-checks`` and ``lp-own-checks`` passed, and
every companion of ``grade-own-checks-fail``, ``metal-own-checks-fail`` and
``lp-own-checks-fail`` failed on its damaged input. Among them:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO
     - Grade
     - Metal revision
     - Low-power revision
   * - scan shift, four chains
     - 1,455, 1,455, 1,455, 1,452
     - 1,454, 1,454, 1,456, 1,453
     - 1,454, 1,454, 1,456, 1,453
     - 1,455, 1,455, 1,457, 1,454
   * - flat timing, setup and hold
     - +0.203, +0.100
     - +0.287, +0.098
     - +0.287, +0.098
     - +0.260, +0.076
   * - idle power ratio
     - 5.6%
     - 7.2%
     - 7.2%
     - 8.7%
   * - DC EM, tile and top
     - 0.069, 0.161
     - 0.074, 0.179
     - 0.074, 0.179
     - 0.075, 0.150

Not run
-------

The release bars and a release run from fresh clones were not run for these
results. The kit's strict antenna deck and standalone DRC runner were not run
on the mended chip GDS.
