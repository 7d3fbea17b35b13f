top-lp-1 to top-lp-4: the low-power revision's top
===================================================

Four layouts of ``truss_pos_120_lp`` on 2026-12-22 at ``NUM_CORES=8``, in the
grade's die, pad ring, tile places and spare clusters, each on the tiles of
the latest tile run at the time: top-lp-1 and top-lp-2 on tile-lp-1 and
tile-lp-2, top-lp-3 on tile-lp-3, and top-lp-4 on tile-lp-5. The grade's top
of release 1.2 drew 82.78 mW in the workload, 12.89 mW of it in its own cells;
the goal is 75.72 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles of
     - Setup / hold (ns), sign-off's slack check
     - Note
   * - top-lp-1
     - tile-lp-1
     - +0.530 / +0.088
     - slack, clocks and electrical only
   * - top-lp-2
     - tile-lp-2
     - +0.425 / +0.095
     - slack, clocks and electrical only
   * - top-lp-3
     - tile-lp-3
     - +0.509 / +0.079
     - with the power check, 23.45 mW without the tiles, whose report no
       longer matched their rebuilt layout
   * - top-lp-4
     - tile-lp-5
     - +0.525 / +0.076
     - whole sign-off, SIGNOFF PASS, 71.965 mW

.. image:: truss_pos_120_lp.png
   :width: 400

Clock gates at the top
----------------------

With the grade's constraints, synthesis inferred no gate at the top
(``SEQ-011 ... no enable can be taken``), although each spine module
synthesized alone got its gates. Every register clear at the top comes from
``rst_n`` through its input pad and the reset synchronizers' bypass cells,
which synthesis treats as macros, so it finds no reset input, and the clears
count as untimed: ``test_mode`` has no input delay and ``rst_n``'s only setup
bound is its one-period exception. Synthesis keeps the multiplexer of an
enable behind such a clear. A reproducer of 20 lines (``rst_n`` through a
sg13g2_IOPadIn, one flop on that clear, a 16-bit register behind an enable)
gave two gates with plain input delays and none with the exception. The top's
synthesis therefore reads ``constraints/truss_pos.synth.sdc`` after the
functional constraints, with an input delay on ``test_mode`` and without
``rst_n``'s one-period bound; layout and sign-off read the functional
constraints unchanged. With it the top gets 153 gates for 1,166 bits, and
the synthesized netlist is equivalent to the RTL.

Each inferred gate's test enable comes from synthesis on a tie cell; the hook
after the floorplan (flow/common/clock_gate_test_enable.tcl) joins all 153 to
``scan_en`` and removes the ties, and keeps the test enables of the 12 gates
of the RTL. After the clock tree, 71 leaves of size 8 within 100 um took size
4 (flow/common/clock_leaves.tcl).

Sign-off of top-lp-4
--------------------

SIGNOFF PASS, 30 checks, 19 figures recorded in runs/signoff.csv::

    power_mw=71.965 period_ns=8.333 setup_slack_ns=0.5245 hold_slack_ns=0.076163
    synth_cells=7360 cell_area_um2=2.6493e+05 wire_length_um=1.294e+06 event_rate_meps=2.0761
    SIGNOFF PASS truss_pos_120_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst paths of sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - tile, setup, func, slow
     - +0.261
     - SRAM ``u_sram_word0`` to ``u_bank.point[17]``, the read path
   * - tile, hold, func, fast
     - +0.101
     - ``wr_data[13]`` to ``u_bank.write_data[13]``
   * - top, setup, shift, slow
     - +0.525
     - the ``res_clk`` divider to the ``res_clk`` pin
   * - top, setup, func, slow
     - +0.743
     - the event FIFO's read pointer to ``u_event_buffer.partial[10]``
   * - top, hold, func, fast
     - +0.076
     - the search gate's enable register to ``u_search_correction.rd_correction[27]`` (scan input)

Flat timing across both levels (``make check-flat-timing``) gave setup
+0.260 ns (func, slow) and hold +0.076 ns (fast).

Power, the grade's top (release-1.2) against top-lp-4, from
``make power-breakdown LEVEL=truss_pos_120_lp``:

.. list-table::
   :header-rows: 1

   * - Class
     - Grade (mW)
     - top-lp-4 (mW)
     - Change
   * - flops
     - 6.595
     - 2.699
     - -59.1%
   * - clock buffers and gates
     - 3.937
     - 2.993
     - -24.0%
   * - delay cells
     - 0.034
     - 0.037
     - 
   * - spares
     - 0.204
     - 0.204
     - 
   * - other logic
     - 2.116
     - 1.805
     - -14.7%
   * - top's own cells
     - 12.886
     - 7.737
     - -40.0%
   * - four tiles (4 x tile-lp-5)
     - 54.189
     - 48.529
     - -10.4%
   * - pads
     - 15.707
     - 15.699
     - 
   * - ``power_mw``
     - 82.781
     - 71.965
     - -13.1%

The cells of both levels went from 47.08 to 36.27 mW (top 7.737 and four
tiles of 7.133), 23% less. By group, ``u_event_buffer.slot_counts`` fell from
1.345 to 0.051 mW, ``slot_correction`` from 0.639 to 0.006 mW, the compare
tree's scores and coordinates from 0.952 to 0.077 mW, the result FIFO from
0.168 to 0.014 mW and ``rd_correction`` from 0.319 to 0.159 mW.
``depth_correction`` (0.329 mW) kept its multiplexers: its enable decodes the
SPI address, which crosses from ``spi_sck``, and synthesis takes such an
enable as untimed. The full tables are in power-top-lp-4.rst, and every gate
with its flops and enable slack in clock-gates-top-lp-4.rst.

Own checks on top-lp-4 with tile-lp-5, all passed: scan shift through the four
chains (1,455, 1,455, 1,455 and 1,454 flops) and the tile's (842), four-state
after reset on RTL and on the netlists, idle ratio 8.7% (3.168 mW against
36.271 mW), EM 0.075 of the limit in the tile and 0.150 at the top, utilization
54.0%, the clock report, flat timing, the read offset (0.225 to 0.261 ns), the
clock-gate check (153 inferred gates at the top, worst enable slack +2.684 ns;
55 in the tile, +0.868 ns), and both levels' equivalence. Every companion
failed on its damaged input.
