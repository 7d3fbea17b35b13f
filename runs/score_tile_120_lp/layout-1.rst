tile-lp-1 to tile-lp-5: the low-power revision's tile
=====================================================

Five layouts of ``score_tile_120_lp`` on 2026-12-22, each at ``NUM_CORES=8``
from synthesis to the abstract views, each followed by a whole sign-off run
(``signoff run signoff/score_tile_120_lp.toml``). The grade's tile of release
1.2 (tile-120-3 as rebuilt in release-1.2) drew 13.547 mW in the workload,
8.549 mW of it in cells; the goal is 12.26 mW. Every run kept the grade's
outline, SRAM places, pins and spare clusters.

.. image:: score_tile_120_lp.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``power_mw``
     - Setup / hold (ns)
     - Read offset (ns)
     - Verdict
   * - tile-lp-1
     - synthesis infers gates (53 for 391 bits) with the RTL enables of the
       tags after stage 0, the correction and the preload; read register
       behind 16 RTL gates of eight bits on one trunk per SRAM
     - 12.237
     - -0.029 / +0.095
     - not checked
     - FAIL: ``rd_en`` into an SRAM's ``A_WEN`` at slow, and 104 read-register
       clock pins at 171.55 ps of slew at typ (limit 150)
   * - tile-lp-2
     - 32 read gates of four bits, on a branch twin and two trunks per SRAM;
       tag stage 0 loads with ``rd_en``; leaves within 100 um at size 4;
       repair aims 0.05 ns above zero
     - 12.202
     - +0.334 / +0.095
     - 0.298 to 0.436
     - sign-off passed but for the missing record; the read-offset check
       failed (120 registers over 0.3 ns)
   * - tile-lp-3
     - trunks of four gates each, at size 8
     - 12.284
     - +0.052 / +0.092
     - 0.168 to 0.211
     - FAIL: ``power_mw`` over 12.26
   * - tile-lp-4
     - the read register's gates and enable dropped together, the grade's
       trunk and leaf buffers instead; leaves within 150 um at size 4
     - 12.341
     - +0.236 / +0.088
     - not run
     - FAIL: ``power_mw`` over 12.26
   * - tile-lp-5
     - tile-lp-3's read gates, trunks at size 4; leaves within 150 um
     - **12.132**
     - +0.261 / +0.101
     - 0.225 to 0.261
     - SIGNOFF PASS, recorded

What each run taught
--------------------

In tile-lp-1 one sg13g2_slgcp_1 drove eight read registers spread along about
50 um of the SRAM's pin edge, and the gate's output slew reached 171.55 ps at
typ. Four registers to a gate hold the limit. The ``rd_en`` miss (-0.029 ns
into ``A_WEN``) came from an input buffer of size 1 with a hold buffer behind
it on the branch to the SRAMs; with the flow aiming 0.05 ns above zero
(``SETUP_SLACK_MARGIN``) the path kept +0.26 ns in tile-lp-5.

Thirty-two gates need four trunks per SRAM, more than the eight loads that the
net above the SRAM's clock driver allows, so a twin of that net's driver (the
branch) takes the SRAM driver and its trunks on a net of their own. With eight
gates to a trunk (tile-lp-2) the trunk's wire along half the pin edge put the
offset at up to 0.436 ns. Four gates to a trunk at size 8 (tile-lp-3) brought
it to 0.168 to 0.211 ns but cost 0.12 mW in the trunks, and size 4
(tile-lp-5) gave 0.225 to 0.261 ns, inside the planned 0.15 to 0.3 ns.

tile-lp-4 tested the read register's gating against the grade's construction.
Without gates the register drew 0.697 mW against 0.461 mW behind them, and the
clock class 1.624 mW against 1.730 mW with the gates, trunks and branches: the
tile drew 0.06 mW more without them, so the gates stay.

A sizing recovery between global and detailed routing, on paths with more than
0.15 ns of slack (``repair_timing -recover_power 100 -setup_margin 0.15``), was
tried on tile-lp-4's database. It resized no cell, took its changes back and
added 13 hold buffers, so it is not in the flow. The flow's own recovery step
(``RECOVER_POWER``) stops with STA-0103 when two corners are loaded.

Sign-off of tile-lp-5
---------------------

SIGNOFF PASS, 29 checks, 16 figures recorded in runs/signoff.csv::

    power_mw=12.132 period_ns=8.333 setup_slack_ns=0.26137 hold_slack_ns=0.10115
    synth_cells=4304 cell_area_um2=1.1005e+05 wire_length_um=3.0507e+05
    SIGNOFF PASS score_tile_120_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check kept the grade's two survivors (``u_bank.write_data`` and
``u_lane.slot_best_score`` never reset). ``make check-read-offset`` gave 0.225
to 0.261 ns, ``make check-clock-gates`` 55 inferred gates with 404 flops (at
most eight to a gate, worst enable slack +0.868 ns at ``clockgate$_37``, from
``rd_en``) and 32 instantiated gates with 128 flops (worst +5.300 ns).

Power by class, the grade's tile (release-1.2) against tile-lp-5, from
``make power-breakdown LEVEL=score_tile_120_lp``:

.. list-table::
   :header-rows: 1

   * - Class
     - Grade (mW)
     - tile-lp-5 (mW)
     - Change
   * - flops
     - 5.106
     - 3.572
     - -30.0%
   * - clock buffers and gates
     - 1.542
     - 1.589
     - +3.0%
   * - delay cells
     - 0.025
     - 0.036
     - 
   * - spares
     - 0.040
     - 0.040
     - 
   * - other logic
     - 1.835
     - 1.896
     - +3.3%
   * - standard cells
     - 8.549
     - 7.133
     - -16.6%
   * - SRAMs
     - 4.999
     - 4.999
     - 
   * - ``power_mw``
     - 13.547
     - 12.132
     - -10.4%

By group the write path fell from 0.722 to 0.040 mW, the bests from 0.451 to
0.144 mW, the read register from 0.704 to 0.461 mW, the tags from 0.532 to
0.359 mW and the preload and correction from 0.384 to 0.245 mW. The 87 gates
cost 0.485 mW of the clock class, and the 111 cells that the layout builds
behind the inferred gates another 0.122 mW. The full tables are in
power-tile-lp-5.rst beside this record.

Not run here: the kit's standalone DRC runner and strict antenna deck on the
tile alone (they run on the chip GDS, see the top's record).
