tile-120-2: the grade's tile with its read registers one buffer stage late
==========================================================================

tile-120-1 clocked the read registers 0.291 to 0.317 ns after their SRAM, with
sign-off's slow parasitics, so the lower SRAM's registers sat up to 0.017 ns
above the planned 0.15 to 0.3 ns. That layout's path shows why: two buffer
stages sit behind the SRAM's own clock net, a ``buf_16`` trunk (0.143 ns) and a
``buf_8`` leaf (0.149 ns), and a buffer's intrinsic delay alone is about
0.12 ns, so two stages cannot come much under 0.28 ns. This layout changes only
the hook after the clock tree (``flow/score_tile_120/post_cts.tcl``); synthesis,
floorplan, constraints and the rest of the flow are those of tile-120-1. The
layout and its sign-off run come from commit 70f71a8 at ``NUM_CORES=8``.

The construction
----------------

Four forms were laid out through routing and read with ``make
check-read-offset`` on the flow's parasitics, which gave offsets 0.01 to
0.015 ns under sign-off's on tile-120-1 and on this layout:

.. list-table::
   :header-rows: 1

   * - Cells after the SRAM's clock
     - Offset, flow parasitics (ns)
     - What limits it
   * - one ``buf_4`` per 16 registers on the SRAM's net
     - 0.227 to 0.240
     - 16 pins per buffer, over the fanout limit of 8
   * - one ``buf_8`` per 16 registers, the SRAM's tree inverter made an
       ``inv_8``
     - 0.167 to 0.172
     - the same fanout; near the lower bound
   * - two stages as in tile-120-1, the SRAM's tree inverter made an
       ``inv_8``
     - 0.262 to 0.276
     - the earlier SRAM clock cost ``rd_en`` into A_WEN 0.16 ns (+0.12 ns)
   * - an ``inv_4`` twin of the SRAM's tree inverter on the net that feeds
       it, driving one ``buf_4`` per eight registers
     - 0.335 to 0.362
     - the twin's slow edge slowed the leaves too
   * - the same with an ``inv_8`` twin
     - 0.229 to 0.262
     - kept

In the kept form the clock path that the SRAM and its registers share ends at
the net that feeds the SRAM's tree inverter; the offset is the leaf buffer plus
the twin's delay over the SRAM's inverter, and every net of the change drives
at most eight pins; each SRAM's clock pin stays the only load of its tree
inverter, and sees a slew of 0.056 and 0.060 ns at slow with sign-off's
parasitics (read with the router's timer on this layout). The SRAM's own
clock net and pin are untouched.

Together with tile-120-1's two buffers on the SRAM's own net (0.291 to
0.317 ns with sign-off's parasitics), these are all the forms that the hook
went through. Its comment gives only the kept form and the reason for it, and
the figures stay here.

Sign-off
--------

``signoff run signoff/score_tile_120.toml`` gave SIGNOFF PASS, 29 checks
passed (lock and record included). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow
     - +0.217 ns (``rd_en`` into the upper SRAM's A_WEN, at the 75% budget)
   * - Read path, slow
     - +0.269 ns (``u_bank.point[35]``, from ``make check-read-offset``'s paths)
   * - Hold, func, fast
     - +0.114 ns
   * - Setup, shift, slow
     - +8.133 ns
   * - Synthesized cells, placed cells, cell area
     - 4,729; 6,619; 108,269 um2
   * - Power (workload)
     - 13.61 mW
   * - Static IR drop
     - 0.028%
   * - Clock skew, port skew
     - 0.380 ns, 0.237 ns

The worst read path, clock lines shortened::

     0.1172    0.6104 v clkbuf_6_9__f_clk/Y (sg13g2_inv_8)
     0.0737    0.6842 ^ clkbuf_leaf_48_clk/Y (sg13g2_inv_2)
     0.0002    0.6844 ^ u_bank.u_sram_word0.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     7.6818    8.3662 ^ u_bank.u_sram_word0.u_macro/A_DOUT[35]
     0.0003    8.3665 ^ u_bank.point[35]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     ...
     0.1060    8.8853 v clkbuf_6_9__f_clk/Y (sg13g2_inv_8)
     0.1078    8.9931 ^ read_clock_trunk_0/Y (sg13g2_inv_8)
     0.2018    9.1948 ^ read_clock_leaf_0_4/X (sg13g2_buf_4)
    -0.3000    8.8963   clock uncertainty
     0.0581    8.9545   clock reconvergence pessimism
    -0.3190    8.6355   library setup time
               0.2690   slack (MET)

``make check-read-offset`` on this layout, with sign-off's slow parasitics::

    SRAM                             registers     min    mean     max  worst register
    u_bank.u_sram_word0.u_macro             64   0.237   0.242   0.245  u_bank.point[34]$_DFF_PN0_
    u_bank.u_sram_word1.u_macro             64   0.270   0.273   0.275  u_bank.point[90]$_DFF_PN0_
    read_offset: PASS 128 read registers of 2 SRAMs clocked 0.237 ns or more after their SRAM, at least 0.100 ns

Every read register now sits inside the planned 0.15 to 0.3 ns. The read path
lost 0.034 ns against tile-120-1 and ``rd_en`` 0.065 ns; both keep more than
twice the 0.08 ns that placement moved the read path.

runs/signoff.csv holds this run's figures for ``score_tile_120``.

The tile's picture, ``score_tile_120_2.png`` beside this record, is drawn from
this layout's final DEF by ``flow/score_tile/picture.tcl`` at 1.82 um per
pixel: the two SRAMs above and below, and the lane's cells in the band
between them.
