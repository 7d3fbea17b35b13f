top-120-1: the grade's top laid out anew at 8.333 ns
====================================================

The grade's top is the ECO revision's top RTL, taken from the patched copy
under build/ as the ECO configurations take it, synthesized at 8.333 ns and
laid out on the grade's tiles (layout tile-120-2) in the released die, pad ring,
pad assignment and tile places. Its settings (flow/truss_pos_120/config.mk)
are the released top's, with three differences: the constraints are the
grade's clock table (constraints/grade_120.sdc) joined ahead of the top's
functional constraints, the tiles' views and GDS are the grade's, and the hook
after the clock tree first sizes the ``res_clk`` pad driver and then runs the
released top's own steps. The layout and its sign-off run come from commit
70f71a8 at ``NUM_CORES=8``; the own checks, from commit 91113bc, whose only
change to them is the scan check's tracer (below).

Synthesis and layout
--------------------

Synthesis gave 9,486 cells at the top (8,807 logic cells, 2,452 registers), and
27,555 logic cells over all levels. Placement, the tree and repair gave
15,113 placed cells with 268,629 um2 of cell area. The project's utilization
check reads 54.5% (plan 54%, accepted 50 to 58%).

Tiles against the spine
-----------------------

No clock offset between the tiles and the spine was built in. The tree builder
takes the tiles' insertion delay from the clock paths of their timing views,
as the released top's record (top-signoff-4) says a next layout would keep.
``make check-clocks`` on this layout, at slow with derates, each sink timed at
the edge it acts on::

    clock    sinks                  edge   count      min      max     mean   spread
    clk      flops                  rise    1469    2.364    2.571    2.485    0.207
    clk      flops                  fall       1    3.594    3.594    3.594    0.000
    clk      latches                fall       4    3.507    3.627    3.563    0.120
    clk      score_tile macros      rise       8    2.284    2.397    2.334    0.113
    clk      score_tile flops       rise    3364    2.203    2.683    2.389    0.480
    ev_clk   flops                  rise     789    1.847    1.997    1.939    0.151
    ev_clk   latches                fall       2    3.024    3.056    3.040    0.032
    spi_sck  flops                  rise     184    0.981    1.063    1.001    0.082
    spi_sck  latches                fall       2    2.238    2.265    2.251    0.027

The tiles' mean clock arrival is 2.287 to 2.393 ns at slow (1.016 to 1.053 ns
at fast), 0.09 to 0.20 ns ahead of the spine's rising-edge flops (mean
2.485 ns). The timing-only run (timing-only-1) bounds an earlier tile clock at
0.35 ns, by ``best_score``'s hold into the spine; here that hold keeps
+0.264 ns at fast. The tiles' flops spread 0.48 ns because the read registers
come 0.24 to 0.28 ns after their SRAM by construction; the SRAMs' clock pins
spread 0.113 ns.

Because the tiles are earlier, the spine's ``rd_`` data reaches each tile
later against the tile's edge: ``rd_addr`` arrives 0.337 ns after the tile's
mean clock at fast at the earliest, over the 0.15 ns minimum input delay that
the tile was laid out against. SRAM input pins over the eight SRAMs, from the
flat endpoint survey of this layout (``make grade-timing-only`` pointed at
this run's sign-off folders, which times the layout flat as the timing-only
run did)::

    pins           func setup slow     func hold slow     func hold fast
    A_ADDR                  +1.252             +0.472             +0.120
    A_DIN                   +6.496             +0.322             +0.119
    A_MEN                   +1.577             +0.736             +0.222
    A_REN                   +4.210             +1.995             +0.680
    A_WEN                   +3.409             +0.584             +0.188
    spine through rd_addr to A_ADDR, hold: +1.210 at slow, +0.414 at fast

The address pins' worst hold (+0.120 ns at fast) is from the tile's own
registers, not from the spine. Walking each of the 40 ``rd_addr`` nets back
from the tile pins in the final netlist, through buffers and inverters to the
first logic cell, found buffers or inverters on 23 of them and no
hold buffer, so no hold delay sits after the address select's last gate.

Result link and the res_clk driver
----------------------------------

The hook sizes the ``res_clk`` pad driver to ``sg13g2_nor2_2``. On an earlier
layout of this top the released ``nor2_1`` left 2.40 ns of setup and 1.53 ns
of hold at slow, and ``nor2_2`` about 2.0 ns of each (the hook's comment gives
that reading). This layout's sign-off port timing of ``res_data`` and
``res_valid`` against ``res_clk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (worst endpoint)
     - Hold (worst endpoint)
   * - slow_1p08V_125C
     - +2.685 ns (``res_valid``, from the clk reset synchronizer)
     - +1.927 ns (``res_valid``)
   * - fast_1p32V_m40C
     - +3.076 ns
     - +2.505 ns

The serializer's own data paths keep +2.72 ns or more of setup at slow. The
smaller margin is now hold at slow, and both stay above 1.9 ns.

Scan
----

Four chains from ``ev_data[0..3]`` to ``res_data[0..3]``, each through one
tile's 841 flops, with the frozen design's lockup latches: 1,454, 1,454, 1,454
and 1,453 flops (613, 613, 613 and 612 at the top). ``make check-scan-shift``
first failed on this layout: the tracer allowed four cells of any kind on a
chain's last link, and chain 0's tile scan output here passes a repair buffer
and an inverter before the test-mode mux. Buffers and inverters no longer
count towards that depth (commit 91113bc); with that, all four chains shift
256 bits cleanly, and the same check still passes on the released top
(1,371, 1,371, 1,371 and 1,370 flops). Its companion (a tile's first scan
flop with its enable tied low) still fails.

Sign-off
--------

``signoff run signoff/truss_pos_120.toml`` passed 30 checks and failed
``record`` only, since runs/signoff.csv had no row for the grade's top yet;
the rows were then added from this run. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow
     - +0.515 ns (event FIFO read pointer into the event buffer)
   * - Setup, shift, slow
     - +0.804 ns
   * - Hold, fast (both modes)
     - +0.089 ns
   * - Event rate
     - 2.076 Meps (at least 1.875)
   * - Power (workload), IR drop
     - 82.22 mW, 0.415%
   * - Clock skew, port skew (sign-off's figures)
     - 1.372 ns, 0.957 ns

Sign-off's clock skew counts the shift-mode lockup latches against
rising-edge flops, as in the released top; the clock report above separates
them.

Flat timing across both levels (``make check-flat-timing``)::

    mode   corner                  WNS       TNS     hold  hold TNS
    func   slow_1p08V_125C       0.269     0.000    0.280     0.000
    func   fast_1p32V_m40C       1.782     0.000    0.089     0.000
    shift  slow_1p08V_125C       0.803     0.000    0.280     0.000
    shift  fast_1p32V_m40C       5.449     0.000    0.089     0.000

Flat, the worst setup is the tiles' read path, +0.269 ns on the lower SRAM's
registers and +0.301 ns on the upper one's, in all four tiles; 256 of its 512
endpoints sit under +0.3 ns, and no other cause does (the next is the event
FIFO read pointer at +0.514 ns).

Own checks
----------

``make grade-own-checks`` on this layout: four-state after reset (RTL and
netlist), scan shift of the four chains and of the tile's chain, idle power
ratio 5.8% (at most 15%), DC EM worst 0.106 of the limit in the tile and
0.178 at the top, utilization 54.5%, the clock report at both levels, flat
timing, the read-offset check (0.237 ns or more), the gate-rule assertions at
8.333 ns, and both levels' equivalence (EQUIVALENT) all passed.
``make grade-own-checks-fail`` saw every companion fail.

The picture ``truss_pos_120.png`` beside this record is drawn from this
layout's final DEF by ``flow/truss_pos/picture.tcl``: the four tiles in the
core's corners, the spine between them, the pad ring outside.
