timing-only-1: the released ECO layouts timed flat at 8.333 ns
===============================================================

The 120 MHz grade starts from the ECO layouts of release-1.0.1 (top-eco-1 and
tile-eco-1, as that run rebuilt them). Nothing was laid out again. Their final
netlists and parasitics were timed in one flat session per mode and corner,
top and four tiles together, with the grade's constraints ahead of each mode's
own (clk 8.333 ns and res_clk 16.666 ns in func mode, shift still at 40 ns,
the same uncertainty and derates). With ``REL`` the build folder of the release
run::

    make grade-timing-only SIGNOFF_TOP_OUT=$REL/signoff/truss_pos_eco \
        SIGNOFF_TILE_OUT=$REL/signoff/score_tile_eco \
        CHECK_SRAM_LIBERTY=$REL/score_tile/orfs/liberty NUM_CORES=4

The four sessions took 13 s together. Each one lists every endpoint's worst
path, and scripts/endpoint_survey.py sorts them by cause. Every endpoint still
meets timing at 8.333 ns::

    mode   corner                  WNS       TNS     hold  hold TNS
    func   slow_1p08V_125C       0.022     0.000    0.261     0.000
    func   fast_1p32V_m40C       2.390     0.000    0.112     0.000
    shift  slow_1p08V_125C       0.195     0.000    0.261     0.000
    shift  fast_1p32V_m40C       5.225     0.000    0.112     0.000

Endpoints by cause
------------------

Worst setup slack in ns, with the number of endpoints under +0.3 ns in
brackets. The first fifteen rows are the worst causes. The rows below them are
the other causes that the grade's plan names.

.. list-table::
   :header-rows: 1

   * - Cause
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Tile, SRAM A_DOUT to read register
     - +0.022 (512)
     - +5.085
     - +31.689
     - +36.752
   * - Spine, event FIFO read pointer to event buffer
     - +0.609
     - +5.120
     - +32.276
     - +36.787
   * - Spine, compare tree to ``rd_correction`` select
     - +0.611
     - +5.227
     - +32.278
     - +36.894
   * - Tile, lane internal
     - +0.862
     - +5.094
     - +32.529
     - +36.761
   * - Final compare through ``rd_addr`` to SRAM A_ADDR (flat)
     - +1.304
     - +5.391
     - +32.971
     - +37.058
   * - Lockup latch to tile ``scan_in`` (half cycle)
     - +1.325
     - +2.390
     - +17.158
     - +18.223
   * - Tile ``best_score`` to spine
     - +1.406
     - +5.449
     - +33.073
     - +37.116
   * - Spine, search sequencer to search walker
     - +1.454
     - +5.608
     - +33.121
     - +37.275
   * - Spine through ``rd_addr`` to lane tags
     - +1.475
     - +5.515
     - +33.142
     - +37.182
   * - Spine, compare tree to search walker
     - +1.509
     - +5.566
     - +33.176
     - +37.233
   * - Reset recovery in the tiles
     - +1.654
     - +5.534
     - +22.629
     - +27.001
   * - Spine, event FIFO to search sequencer
     - +1.682
     - +5.676
     - +33.450
     - +37.373
   * - Spine, result path
     - +1.770
     - +2.590
     - +17.603
     - +18.424
   * - ``stat_irq``
     - +1.906
     - +5.586
     - +10.133
     - +15.533
   * - ``res_clk`` port
     - +2.694
     - +7.724
     - +0.195 (1)
     - +5.225
   * - Clock domain crossings
     - +2.226
     - +5.855
     -
     -
   * - ``res_data``, ``res_valid`` against ``res_clk``
     - +2.274
     - +2.962
     - +10.700
     - +15.794
   * - Event link inputs
     - +2.493
     - +3.548
     - +8.198
     - +9.146
   * - Spine through ``rd_en`` to SRAM A_WEN
     - +3.294
     - +6.205
     - +34.961
     - +37.872
   * - Spine to tile ``cnt_data``
     - +3.908
     - +6.611
     - +35.575
     - +38.277
   * - Spine to tile ``rd_correction``
     - +5.733
     - +7.172
     - +37.400
     - +38.839
   * - SPI ports
     - +14.355
     - +18.681
     - +21.083
     - +26.098

All 512 endpoints under +0.3 ns in func mode are the read registers, at
+0.022 to +0.091 ns. The one in shift mode is the ``res_clk`` port at 25 MHz,
unchanged from the release. No spine path is under +0.3 ns at 8.333 ns. The
tightest are the event FIFO's read pointer into ``u_event_buffer.partial``
(+0.609 ns) and the final compare into the registered ``rd_correction`` select
(+0.611 ns). The read registers' own paths into the lane are not the worst
path of any lane endpoint. Taken from the read registers alone they keep
+1.123 ns (``word0`` into ``negated_sum_term``) and +1.338 ns (``word1`` into
``product``).

Read path
---------

Every SRAM is read by 64 registers whose D pin is driven straight from its
A_DOUT, with no cell between. The split of the worst read path at slow in func
mode is the same in the four tiles:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slack
     - Clock to DOUT
     - Wire
     - Setup
     - Uncertainty
     - CRPR
   * - ``word0``
     - +0.029
     - 7.721
     - 0.002
     - 0.334
     - 0.300
     - 0.198 to 0.214
   * - ``word1``
     - +0.022
     - 7.743
     - 0.003
     - 0.340
     - 0.300
     - 0.198 to 0.214

The worst one, clock tree lines left out::

   0.005    2.663 ^ u_tile1/u_bank.u_sram_word1.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   7.743   10.406 ^ u_tile1/u_bank.u_sram_word1.u_macro/A_DOUT[40] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   0.003   10.409 ^ u_tile1/u_bank.point[104]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
   0.004   10.861 ^ u_tile1/u_bank.point[104]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.300   10.561   clock uncertainty
   0.209   10.770   clock reconvergence pessimism
  -0.340   10.430   library setup time
            0.022   slack (MET)

Clock arrivals in ns from the ``clk`` edge at the pad, at slow with the
derates (late, and early):

.. list-table::
   :header-rows: 1

   * - Tile
     - SRAM A_CLK, late / early
     - Read registers, late
     - Read registers, early
   * - ``u_tile0``
     - 2.714 / 2.455
     - 2.799 to 2.846
     - 2.532 to 2.575
   * - ``u_tile1``
     - 2.662 / 2.409
     - 2.747 to 2.794
     - 2.486 to 2.528
   * - ``u_tile2``
     - 2.541 / 2.299
     - 2.626 to 2.673
     - 2.376 to 2.418
   * - ``u_tile3``
     - 2.576 / 2.331
     - 2.661 to 2.708
     - 2.408 to 2.450

The read registers already see the edge 0.084 to 0.088 ns after their SRAM,
late against late. Taken early against the SRAM's late arrival, as a check
with OCV would read them, they are 0.163 to 0.182 ns ahead of it.

SRAM pins
---------

Worst slack over the eight SRAMs in func mode. Shift mode gives the same hold
to 1 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - A_ADDR
     - +1.304
     - +0.446
     - +0.146
   * - A_DIN
     - +6.789
     - +0.324
     - +0.141
   * - A_MEN
     - +2.859
     - +0.623
     - +0.186
   * - A_WEN
     - +3.294
     - +0.551
     - +0.174
   * - A_REN
     - +3.900
     - +1.842
     - +0.628

The worst hold at A_ADDR, A_DIN, A_MEN and A_WEN is the tile's own write path.
From the spine through ``rd_addr`` the address keeps +0.938 ns of hold at slow
and +0.324 ns at fast (``u_search_walker.walk_y[10]`` to A_ADDR[5] of
``u_tile2``). Note that the read address passes a hold delay cell inside the
tile, behind the mux that selects the read or write address (``hold1763``, a
``dlygate4sd2_1`` of 0.363 ns at slow on the worst setup path). The read
registers' hold is +6.857 ns at slow and +2.489 ns at fast.

Tile ports
----------

Arrival at the tile pin after that tile's mean clock arrival (2.53 to 2.69 ns
at slow, 1.10 to 1.14 ns at fast), worst over the four tiles. The last
arrival that every pin can take is its arrival plus its flat slack.

.. list-table::
   :header-rows: 1

   * - Port
     - Arrives, slow
     - Met up to
     - Frozen budget
     - Earliest, slow / fast
     - Hold, fast
   * - ``rd_addr``
     - 5.976 ns, 71.7%
     - 81.1%
     - 70%, min 1.5 ns
     - 0.582 / 0.231 ns
     - +0.324
   * - ``rd_en``
     - 3.419 ns, 41.0%
     - 76.7%
     - 70%, min 1.5 ns
     - 1.789 / 0.654 ns
     - +0.628
   * - ``rd_first``
     - 2.696 ns, 32.4%
     - 84.8%
     - 40%
     - 0.795 / 0.267 ns
     - +0.475
   * - ``rd_last``
     - 1.813 ns, 21.8%
     - 84.9%
     - 40%
     - 1.113 / 0.402 ns
     - +0.629
   * - ``rd_slot``
     - 1.466 ns, 17.6%
     - 85.5%
     - 40%
     - 0.734 / 0.280 ns
     - +0.495
   * - ``cnt_data``
     - 3.406 ns, 40.9%
     - 83.9%
     - 40%
     - 0.241 / 0.138 ns
     - +0.325
   * - ``rd_correction``
     - 1.401 ns, 16.8%
     - 84.6%
     - 40%
     - 0.277 / 0.142 ns
     - +0.293

Tile outputs keep +1.406 ns of setup at slow (``best_score``) and +0.356 ns of
hold at fast.

Result link
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - Setup slack (``res_data[2]``)
     - +2.274
     - +2.962
   * - Hold slack (``res_data[7]``)
     - +1.681
     - +2.418
   * - ``res_clk`` rise at its pin after its edge, early / late
     - 8.502 / 9.505
     - 4.006 / 4.475
   * - Data at the pins after ``clk``, late, rise / fall
     - 9.077 / 8.387
     - 3.809 / 3.306
   * - Data at the pins after ``clk``, early, rise / fall
     - 7.408 / 6.977
     - 3.148 / 2.734
   * - CRPR, setup / hold
     - 0.149 / 0.093
     - 0.065 / 0.043

The timer takes the setup capture at the ``res_clk`` rise 12.5 ns (1.5 clk
periods) after the launching ``clk`` edge, and the hold capture at the rise
4.167 ns before the next one::

   12.500   12.500   clock res_clk (rise edge)
    8.502   21.001   clock network delay (propagated)
   -0.300   20.701   clock uncertainty
    0.149   20.850   clock reconvergence pessimism
   -9.500   11.350   output external delay
            2.274   slack (MET)

So, with both measured at the pins, the late data may trail the early
``res_clk`` rise by at most 12.5 - 9.5 - 0.3 = 2.70 ns plus CRPR, and the early
data may come before the late ``res_clk`` rise by at most 4.167 - 0.05 = 4.12 ns
plus CRPR. Today the late data comes 0.575 ns after the early ``res_clk`` at
slow (9.077 - 8.502), and the early data 1.741 ns before the late ``res_clk`` at
fast and 2.528 ns before it at slow. At slow the early and late ``res_clk``
arrivals differ by 1.0 ns, because its path from the ``clk`` pad's falling
edge through the divider and the 30 mA pad is 8.5 to 9.5 ns long. The worst
setup path starts at the ``clk`` reset synchronizer and runs through the
outputs' reset gating, not at the serializer.

What the plan takes from this
-----------------------------

The read path is the only group under +0.3 ns, at +0.022 ns. Both sides that
could pay a read register offset of 0.15 to 0.3 ns have the slack for it. An
earlier SRAM clock is paid by the SRAM inputs, whose worst setup is +1.304 ns
(A_ADDR from the final compare), +2.859 ns (A_MEN) and more at the other pins,
and it adds to their hold. Later read registers are paid by their paths into
the lane (+1.123 ns) and by their own hold (+2.489 ns at fast). The offset
measured today is +0.08 ns late against late and -0.18 ns with OCV, so a check
that reads the registers early against the SRAM late needs about 0.28 ns more
than is built now to reach 0.1 ns.

A tile clock offset against the spine is bounded first by hold at fast. A later
tile clock is paid by the hold of the tile's inputs, +0.293 ns at the
``rd_correction`` registers and +0.324 ns from the spine into A_ADDR. An earlier
one is paid by the hold into the spine from ``best_score``, +0.356 ns. Setup
leaves +1.406 ns for a later tile clock (``best_score`` into the spine) and
+1.304 ns for an earlier one (the spine into A_ADDR).

At 8.333 ns the spine brings ``rd_addr`` to the tile at 71.7% of the period and
``cnt_data`` at 40.9%, just past the frozen 70% and 40%, while the tile's own
paths take them up to 81.1% and 83.9%. ``rd_en``, ``rd_first``, ``rd_last``,
``rd_slot`` and ``rd_correction`` arrive by 41% and are met up to 76.7% or
more. The earliest ``rd_addr`` comes 0.58 ns after the tile's mean clock at
slow and 0.23 ns at fast, much earlier than the 1.5 ns minimum input delay of
the frozen tile, so the grade's tile needs a minimum budget taken from this
run (the flat hold is still +0.324 ns at fast).

Not run here
------------

Only timing was run. The SPEF files are the release's, and no sign-off, tile
timing with the grade's budgets or clock report was run at 8.333 ns. The full
list of endpoints under +0.3 ns and the per-session cause tables are in
``grade_timing_only/endpoints.txt`` of the checks folder, and the quoted
paths in its ``*.paths.rpt``. ``make grade-timing-only-fails`` passed, its
survey failing as it should on a missing tile layout. A trial with the period
cut to 7.5 ns showed that negative slack (-0.811 ns) leaves the target passing.
