mend-2: one release of the event side in the four mended tops
==============================================================

After run mend-1 the event side still left a reset through two synchronizers.
The write side, ``ev_ready`` and the byte registers came out of
``u_ev_reset_sync``, and the frame logic out of ``u_ev_frame_reset_sync``,
which took the soft reset as data on the chip reset. Each first stage resolved
the end of a reset on its own. When one took edge 1 and the other missed it,
``ev_ready`` rose an edge before the frame logic could see a frame start, and
a 22-byte frame from the falling edge after that edge gave no result and no
drop. With the misses the other way round, a frame from before ``ev_ready``
rose was counted in ``DROPS``. A simulation without delays never shows this,
because both first stages sample alike.

Fix
---

The second patch of the mend (eco/receiver_release_rtl.patch) makes
``rst_ev_n``, the output of ``u_ev_reset_sync``, the one release of the event
side:

* The frame logic's reset is ``rst_ev_n`` ORed with a copy of it through two
  rising-edge flops and one falling-edge flop (``u_ev_frame_reset_sync``).
  It leaves reset at the edge at which ``rst_ev_n`` does, and after a soft
  reset it asserts just after the falling edge that follows the second or
  third rising edge, as late as before or half an edge later, so a drop in
  flight still flips the toggle first.
* ``drop_toggle``'s reset is ``rst_ev_n`` ORed with a flop that holds it high
  once it has risen (``u_ev_drop_reset_hold``), so it leaves ``rst_n`` with
  the write side and a soft reset never reaches it.
* Those flops sit on the event side's chip reset (``u_ev_chip_reset_sync``),
  which also keeps its gate on the ``ev_ready`` port. It releases at the
  second or third edge after ``rst_n``, never after ``ev_ready``'s register.

Two shapes came first and were dropped:

#. The frame stage and ``drop_toggle``'s flop took the first stage of
   ``u_ev_reset_sync`` itself. Sign-off's crossing check refused it on the
   ECO's top: ``stage 1 of 2 (u_clock_reset.u_ev_reset_sync.first_stage) must
   feed one flip-flop of its own clock and nothing else``, for ``rst_n`` and
   for ``u_clock_reset.soft_reset_active``. Taking ``rst_ev_n`` instead, the
   check passes (12 of 12).
#. The first form of the shape above put the ``ev_ready`` port's gate on
   the new drop reset too. The spare-cell delta cannot move that gate, whose
   name differs between the bases, and the delta equivalence check of the
   grade then ended ``INCONCLUSIVE (exit 2): no-reset`` on ``ev_ready``. The
   gate stays on the chip reset in the RTL as in the layouts.

The frame copy's last flop runs on the falling edge because with ``ev_clk``
stopped through a soft reset a rising-edge copy falls at the same edge at
which ``rst_ev_n`` rises (at edge 2, or at edge 3 when the first stage
resolves late), and the OR could glitch. On the falling edge the two never
change together.

Layouts
-------

The ECO on the frozen databases was run again with the mended top, at
``NUM_CORES=8``. The new falling-edge flop's clock is an inverter that
synthesis makes anew, and the ECO first stopped on it (``the clock net
eco_net_18 of new flops has no tree``). The cone patch now maps such a clock
onto the tree of a register that both netlists clock from it (``clock _01062_
of new registers is ev_fall_clock_0, the tree of
u_event_receiver.fall_byte[0]$_DFF_NN0_``), and the ECO placement keeps the
new flop on that inverter's own net, a leaf with room (``1 new flops of
ev_fall_clock_0 stay on it, a leaf with room``). The tile's ECO, which the
cone patch change ran again, gave the same DEF and GDS byte for byte.

The grade, the metal revision and the low-power revision take the delta
eco/receiver_delta.json, now twelve gates on spares, on their routed tops.
Three of its four flops are ``clk`` spares whose clock pins move to
``ev_clk`` leaves, one of them to the inverted ``ev_clk``. That one took three
layouts of the grade:

#. The nearest spare to its pins, in the spine, 1,020 um of clock wire from
   the inverter that drives the inverted leaf (``ev_fall_clock_1``, beside the
   event inputs on the west side): sign-off's clock check failed on its slew,
   ``178.46 ps (at most 150), spare_spine_r05c1_flop/CLK`` at typ, in both
   modes. The delta stage also had to take the inverter's own net as a leaf.
#. The same spare behind a spare inverter from an ``ev_clk`` leaf beside it:
   the slew passed, but the flop then sat ``1.4084 ns (at most 1.2)`` past the
   mean arrival of the shift clock at slow (port_skew in shift mode), because
   the spine's ``ev_clk`` leaves are already late in shift mode.
#. A delta gate may now name an instance to be near, and takes its spare
   within reach of that instance. The flop names
   ``u_event_receiver.fall_frame`` and takes the spare 51 um from the
   inverter, on the same leaf. Slew and skew pass.

From build/truss_pos_120_mend/delta.txt::

    mend_frame_first       flop   spare_spine_r04c0_flop        257.3 um from its pins
    mend_frame_second      flop   spare_spine_r05c0_flop         87.2 um from its pins
    mend_frame_third       flop   spare_west_r00c0_flop          50.8 um from its pins
    mend_drop_released     flop   spare_spine_r05c1_flop        258.1 um from its pins
    Clock pins moved to another tree (3)
      mend_frame_second (spare_spine_r05c0_flop) from clknet_leaf_11__00178_ to clknet_leaf_18__00177_
      mend_frame_third (spare_west_r00c0_flop) from clknet_leaf_63__00178_ to ev_fall_clock_1
      mend_drop_released (spare_spine_r05c1_flop) from clknet_leaf_29__00178_ to clknet_leaf_18__00177_

The low-power revision takes the same spare flops. In the grade and the metal
revision ``spare_west_r00c0_flop`` was the only sink of its ``clk`` leaf, so
the thirteen buffers and inverters of that branch (``clkbuf_17_0_0__00178_``
to ``clkbuf_leaf_63__00178_``) stay placed and connected but drive no sink.
The frozen check no longer finds them in the clock tree, and the two
configurations' except lists name them. The rising-edge flops join the scan
chain of ``u_ev_reset_sync`` and the falling-edge one follows
``u_event_receiver.fall_frame``. The metal revision's line below counts its
own nine gates' nets too. The routing stage's summaries::

    grade:     37 nets routed anew on Metal2 to Metal4 (5 of them up to Metal5), 9250.3 um of wire, 9 nets with a branch added, 1 nets moved to make way; 13963 other nets and every cell held
    metal:     55 nets routed anew on Metal2 to Metal4 (5 of them up to Metal5), 11038.1 um of wire, 29 nets with a branch added, 1 nets moved to make way; 13934 other nets and every cell held
    low-power: 34 nets routed anew on Metal2 to Metal4 (6 of them up to Metal5), 9366.1 um of wire, 10 nets with a branch added, 3 nets moved to make way; 11751 other nets and every cell held

Timing through the new nets, extracted, in the grade: setup +8.249 ns at
slow and +8.706 ns at fast, hold +0.414 and +0.141 ns (low-power revision
+0.486 and +0.170 ns at hold); no spare delay gate was needed.

.. image:: truss_pos_120_mend_2.png
   :width: 480

The grade's mended top around the change, new nets highlighted (make
truss_pos_120_mend-picture).

.. image:: truss_pos_120_lp_mend_2.png
   :width: 480

The same for the low-power revision (make truss_pos_120_lp_mend-picture).

Tests
-----

The chip testbench's new ``release_skew`` run (test plan, One first stage
late) holds one ``ev_clk`` first stage at its reset value over edge 1, after
``rst_n`` and after a soft reset, and checks the frame from the falling edge
after the edge at which ``ev_ready`` rises, the frame at that edge and one
that starts earlier. ``make bench-release-skew`` passes on the ECO's mended
copy at 105 and 120 MHz and on the metal and low-power copies.
``make bench-release-skew-fails`` runs it on the copy before this patch
(build/eco_split_mend, the first patch alone), where six of fifteen trials
fail at each period, among them::

    ERROR at 19427.954 ns: rst_n, first stage of u_ev_frame_reset_sync held over edge 1, E = edge 3: the frame from the falling edge after E gave no result
    ERROR at 14925.986 ns: rst_n, first stage of u_ev_reset_sync held over edge 1, E = edge 4: the frame from the falling edge before E was counted: DROPS 0001, expected 0000

The soft-reset drop sweep (``make bench-mend-soft-reset``) still passes on the
four mended copies and fails on the unmended ECO RTL (``bench-mend-fails``).
``make mend-delta-equiv`` proved the delta on the grade's and the low-power
revision's base netlists equal to the mended RTL (``Verdict: EQUIVALENT (exit
0)`` both). The release test runs on the RTL only, because its forces name RTL
registers; sign-off's gate-level check ran the design files' runs, which do
not include it, on each mended netlist.

Sign-off
--------

Whole runs in one clone with ``--record``: the tiles at commits 712d0f9 and
623e094, whose RTL and bench are the same, the low-power revision's top at
b9b4876, the grade's and the metal revision's tops at 3c9b40b (which adds only
their except lists), and the ECO top at 8caceaa::

    SIGNOFF PASS score_tile_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS score_tile_120: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS score_tile_120_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS truss_pos_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS truss_pos_120: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS truss_pos_120_metal: 33 passed; not applicable: record
    SIGNOFF PASS truss_pos_120_lp: 31 passed; not applicable: rebuilt, faults, record

An earlier whole run of the grade's top, on the layout with the falling-edge
flop in the spine, failed only the clock check (slew, above). The tiles'
figures equal the committed ones. The tops', before (run mend-1) and after:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Synthesized cells
   * - truss_pos_eco
     - +0.204 / +0.202
     - +0.100 / +0.105
     - 74.116 / 74.112
     - 9,499 / 9,480 (1,963 added by the ECO, 60 removed, as before)
   * - truss_pos_120
     - +0.618 / +0.617
     - +0.098 / +0.091
     - 82.779 / 82.774
     - 9,468 / 9,465 (mended RTL; the layout uses 12 spares, before 5)
   * - truss_pos_120_metal
     - +0.618 / +0.617
     - +0.098 / +0.091
     - 82.780 / 82.775
     - 9,446 / 9,483 (mended metal RTL)
   * - truss_pos_120_lp
     - +0.524 / +0.524
     - +0.076 / +0.076
     - 71.964 / 71.958 (goal 75.72)
     - 7,389 / 7,397 (mended RTL; 12 spares)

The grade's worst hold moved from +0.098 to +0.091 ns on a scan path that the
mend does not touch (``u_event_buffer.tail`` into the scan input of
``u_event_buffer.slot_timestamp[2]``, func, fast), next to a ``clk`` leaf that
lost a spare flop. The metal revision's mask list against the base's digests
gives 13 of 57 layers changed (Metal1 to Metal5, Via1 to Via4, with their
fill).

Own checks
----------

After the whole runs and the idle power runs, ``make eco-own-checks``,
``grade-own-checks``, ``grade-own-checks-fail``, ``lp-own-checks``,
``lp-own-checks-fail``, ``metal-own-checks`` and ``metal-own-checks-fail``
passed in one chain (every make exit 0), and every companion failed on its
damaged input. Among them:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO
     - Grade
     - Metal revision
     - Low-power revision
   * - scan shift, four chains
     - 1,455, 1,455, 1,456, 1,453
     - 1,454, 1,454, 1,458, 1,453
     - 1,454, 1,454, 1,458, 1,453
     - 1,455, 1,455, 1,459, 1,454
   * - flat timing, setup and hold
     - +0.201, +0.105
     - +0.287, +0.091
     - +0.287, +0.091
     - +0.260, +0.076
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

CI on commit 8caceaa from a fresh clone with an empty HOME: ``ci: 49 passed,
0 failed`` (15 min), with the release test and its companion among the steps.

Not run
-------

The release bars and a release run from fresh clones were not run for these
results. The kit's strict antenna deck and standalone DRC runner were not run
on the mended chip GDS. The release test models a first stage that resolves
one edge late, on the RTL; a late second stage, a netlist with the spare-cell
delta and the chip reset's stage after a soft reset are not simulated.
