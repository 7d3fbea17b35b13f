top-signoff-4: reset trees through kept bypass muxes, SIGNOFF PASS
==================================================================

top-signoff-3 left two crossings open. The check found ``rst_n`` and the soft
reset reaching datapath and event write-side flops as if those were first
synchronizer stages. In the final netlist the reset nets of both domains came
out of one nand3/a21oi network, which synthesis had built from the reset
synchronizer's test-mode bypass (``test_mode ? rst_n : second_stage``) and the
soft-reset gating ahead of it. With ``test_mode`` held at 0 the network still
joined ``rst_n`` to the tree, so the check followed it.

The bypass is now one kit mux cell (``sg13g2_mux2_1``, instance ``u_bypass``)
inside the synchronizer wrapper, as the clock muxes are, with the second stage
on A0 and the synchronizer's own clear on A1. All sources of a domain's reset
are combined ahead of the synchronizer's clear, and the tree is buffered from
the mux's output. This is an RTL change after freeze (rtl/truss_reset_sync.sv),
made for the crossings report and recorded in the freeze record. The tile is
unchanged. The rerun top passed crossings 12 of 12, and the two ``other``
entries that had stood for the tiles' reset and the soft reset's stretch flops
matched nothing any more and were removed. The exceptions check then found the
setup false path from ``rst_n`` through the output pads unmatched, because
synthesis no longer folds ``rst_n`` into the outputs' gating, so that exception
was removed too and the top laid out again.

::

    SIGNOFF PASS truss_pos: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS score_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - Crossings
     - 2 open
     - 12 of 12 passed
   * - Exceptions (excepted endpoints)
     - 21 (4,315)
     - 20 (1,978)
   * - Synthesized cells
     - 8,104
     - 8,098
   * - Setup slack, worst (shift, slow)
     - +0.299 ns
     - +0.210 ns
   * - Setup slack, func, slow
     - 
     - +1.862 ns
   * - Hold slack, worst (fast)
     - +0.094 ns
     - +0.090 ns
   * - Power, workload
     - 71.3 mW
     - 71.4 mW
   * - Static IR drop
     - 0.34%
     - 0.36%
   * - DRC, LVS
     - clean
     - clean

The own checks ran on this layout (``make own-checks own-checks-fail``): four
state on RTL and final netlists, scan shift through the four chains (1,371,
1,371, 1,371 and 1,370 flops) and the tile's (822), idle power ratio 5.0%,
EM (worst 0.071 of the DC limit in the tile and 0.154 at the top, now read
from the drawn metal), utilization 53.9%, clock report and flat timing, each
passing, and each companion failing on its damaged input.

DC electromigration
-------------------

The own EM check now reads the drawn metal, pads included. The 4.5 reading of
top-signoff-3 came from a Metal5 segment at (309.0, 2475.0)-(309.0, 2520.0) um
that runs inside ``u_supply_west_1``'s own 18 um wide VSS pin metal
(``sg13g2_IOPadVss``) and the I/O filler below it. Read at its drawn width it
carries 1.807 mA at 0.050 of the limit, so nothing was widened. Worst ratio to
the DC limit per layer, VDD / VSS (``make check-em``; the top from the first
sign-off run of the reset change, the tile from tile-signoff-2; the clean run
clean-signoff-1 gave the same worst figures, 0.071 and 0.154):

.. list-table::
   :header-rows: 1

   * - Layer
     - score_tile
     - truss_pos
   * - Metal1
     - 0.055 / 0.071
     - 0.059 / 0.085
   * - Via1
     - 0.050 / 0.052
     - 0.032 / 0.027
   * - Metal2
     - no segment
     - 0.012 / 0.005
   * - Via2
     - 0.050 / 0.052
     - 0.036 / 0.032
   * - Metal3
     - no segment
     - 0.050 / 0.050
   * - Via3
     - 0.050 / 0.052
     - 0.036 / 0.032
   * - Metal4
     - 0.005 / 0.002
     - 0.050 / 0.050
   * - Via4
     - 0.050 / 0.052
     - 0.035 / 0.032
   * - Metal5
     - 0.005 / 0.002
     - 0.050 / 0.050
   * - TopVia1
     - 0.014 / 0.015
     - 0.012 / 0.010
   * - TopMetal1
     - 0.000 / 0.000
     - 0.031 / 0.043
   * - TopVia2
     - no segment
     - 0.099 / 0.154
   * - TopMetal2
     - no segment
     - 0.031 / 0.032

Vias are taken at one cut per connection, which can only overstate them. The
path inside a pad cell, between its bond-side strip and its rails, is drawn in
the kit's LEF as obstruction only and is not checked.

Worst paths
-----------

The five worst setup and hold paths of each mode at slow and fast, from the
sign-off's timing reports (``python3 scripts/worst_paths.py
build/signoff/truss_pos/timing``; register suffixes of synthesis cut off)::

    mode   corner  check  slack  group         startpoint                                               endpoint
    func   slow    setup  1.862  clk           u_event_receiver.u_fifo.read_pointer[1]      u_event_buffer.partial[11]
    func   slow    setup  1.875  clk           u_event_receiver.u_fifo.read_pointer[1]      u_event_buffer.partial[9]
    func   slow    setup  1.894  clk           u_event_receiver.u_fifo.read_pointer[1]      u_event_buffer.partial[47]
    func   slow    setup  1.900  clk           scan_lockup_0_1                                          u_tile0
    func   slow    setup  1.939  clk           u_event_receiver.u_fifo.read_pointer[1]      u_event_buffer.partial[10]
    func   slow    hold   0.199  clk           u_compare_tree.winner_score[7]               u_result_path.u_fifo.entry[0][31]
    func   slow    hold   0.226  clk           u_compare_tree.winner_score[36]              u_result_path.u_fifo.entry[0][26]
    func   slow    hold   0.275  clk           u_event_buffer.slot_timestamp[26]            u_result_path.u_fifo.entry[0][11]
    func   slow    hold   0.311  ev_clk        u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[2].storage[161]
    func   slow    hold   0.330  ev_clk        u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[3].storage[145]
    func   fast    setup  2.964  clk           scan_lockup_0_1                                          u_tile0
    func   fast    setup  3.005  clk           scan_lockup_2_2                                          u_tile2
    func   fast    setup  3.026  clk           scan_lockup_3_2                                          u_tile3
    func   fast    setup  3.047  clk           scan_lockup_1_1                                          u_tile1
    func   fast    setup  3.185  clk           u_result_path.u_serializer.res_clk             u_result_path.u_serializer.phase
    func   fast    hold   0.090  clk           u_compare_tree.winner_score[7]               u_result_path.u_fifo.entry[0][31]
    func   fast    hold   0.097  clk           u_compare_tree.winner_score[36]              u_result_path.u_fifo.entry[0][26]
    func   fast    hold   0.112  ev_clk        u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[2].storage[161]
    func   fast    hold   0.115  clk           u_compare_tree.survivor_first_y[7]           u_event_buffer.slot_timestamp[31]
    func   fast    hold   0.116  clk           u_event_buffer.energy_pending                  u_event_buffer.partial[11]
    shift  slow    setup  0.210  clk           u_result_path.u_serializer.res_clk             res_clk
    shift  slow    setup  6.732  asynchronous  rst_n                                                    u_event_receiver.fall_byte[7]
    shift  slow    setup  6.732  asynchronous  rst_n                                                    u_event_receiver.fall_frame
    shift  slow    setup  6.733  asynchronous  rst_n                                                    u_event_receiver.fall_byte[5]
    shift  slow    setup  6.736  asynchronous  rst_n                                                    u_event_receiver.fall_byte[2]
    shift  slow    hold   0.199  clk           u_compare_tree.winner_score[7]               u_result_path.u_fifo.entry[0][31]
    shift  slow    hold   0.226  clk           u_compare_tree.winner_score[36]              u_result_path.u_fifo.entry[0][26]
    shift  slow    hold   0.275  clk           u_event_buffer.slot_timestamp[26]            u_result_path.u_fifo.entry[0][11]
    shift  slow    hold   0.311  clk           u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[2].storage[161]
    shift  slow    hold   0.330  clk           u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[3].storage[145]
    shift  fast    setup  5.231  clk           u_result_path.u_serializer.res_clk             res_clk
    shift  fast    setup  8.974  clk           scan_en                                                  u_event_receiver.fall_frame
    shift  fast    setup  8.974  clk           scan_en                                                  u_event_receiver.fall_byte[7]
    shift  fast    setup  8.975  clk           scan_en                                                  u_event_receiver.fall_byte[5]
    shift  fast    setup  8.980  clk           scan_en                                                  u_event_receiver.fall_byte[4]
    shift  fast    hold   0.090  clk           u_compare_tree.winner_score[7]               u_result_path.u_fifo.entry[0][31]
    shift  fast    hold   0.097  clk           u_compare_tree.winner_score[36]              u_result_path.u_fifo.entry[0][26]
    shift  fast    hold   0.112  clk           u_event_receiver.u_fifo.g_entry[3].storage[161]  u_event_receiver.u_fifo.g_entry[2].storage[161]
    shift  fast    hold   0.115  clk           u_compare_tree.survivor_first_y[7]           u_event_buffer.slot_timestamp[31]
    shift  fast    hold   0.116  clk           u_event_buffer.energy_pending                  u_event_buffer.partial[11]

The worst path is the forwarded ``res_clk`` in shift mode. Its divider flop
runs on the falling edge of ``clk``, and the clock pad passes a falling edge in
1.31 ns at slow against 0.13 ns for a rising one, with the 1 ns input
transition of the constraints. A ``nor2_1`` then drives the 30 mA pad's core
pin at a 0.69 ns slew, and the pad takes 4.74 ns into 10 pF. If margin were
needed there, we would first size up that gate (or buffer the pad's core pin),
which saves about 0.3 ns, and next move the divider to the rising edge, which
is an RTL change. In func mode the worst setup paths run from the event
FIFO's read pointer into the event buffer (+1.86 ns), and the worst hold paths
are the result FIFO's capture of the winner (+0.090 ns at fast), which hold
repair owns.

Clock skew
----------

Sign-off gives 1.38 ns of clock skew and, in shift mode, 1.04 ns of port skew
at the top. The project's clock report (``make check-clocks``) shows where
each comes from:

- The clock skew is made by the tiles' internal sinks. The spine's tree
  reaches the tiles' ``clk`` pins at up to 2.70 ns, and the tiles' own tree
  adds 0.68 to 0.81 ns, so tile registers see the edge at about 3.4 to 3.5
  ns, against 2.16 ns at the earliest spine register
  (``u_compare_tree.winner_score``). The spine's tree is therefore not
  balanced to the tiles' insertion delay; the tile pins are clocked later
  than the spine's flops, not 0.8 ns earlier.
- The port skew in shift mode is the ``res_clk`` divider flop, clocked on the
  falling edge, at 3.57 ns against a mean of 2.54 ns; the clock pad's slow
  falling edge makes it.

No worst path rests on the tile skew. Paths between spine and tiles keep at
least 1.9 ns of setup at slow, and none of the hold paths above ends in or
starts from a tile, so the tree was left as it is. The shift-mode path of the
divider does rest on the falling edge's lateness, and the first step for it is
the gate sizing above, not the tree.

Not run here
------------

The kit's extra DRC rules and the strict antenna deck ran on the top's GDS of
top-signoff-3, before this change (runs/truss_pos/extra-drc-1.rst). This
layout differs from that one by the four bypass muxes and the changed reset
buffering.
