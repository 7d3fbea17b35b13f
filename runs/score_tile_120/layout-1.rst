tile-120-1: the grade's tile laid out anew at 8.333 ns
======================================================

The grade's tile is the ECO revision's tile, synthesized from the patched copy
at 8.333 ns and laid out with the tile's own floorplan, tree and repair
settings. Three things differ from the released tile: ``rd_correction`` has its
own pin group in the window that the floorplan kept free, the input budgets are
those of ``constraints/score_tile_120.sdc``, and the hook after the clock tree
(``flow/score_tile_120/post_cts.tcl``) clocks each SRAM's 64 read registers
behind two buffers on the SRAM's own clock net. All runs at ``NUM_CORES=8``.

Synthesis and placement
-----------------------

Synthesis gave 4,729 cells (841 registers). Its ideal-clock estimate missed by
0.70 ns on the lane's products, but after placement and repair the lane kept
more than +0.6 ns with ideal clocks. At placement the only endpoints under
+0.6 ns were the 128 read registers (+0.039 ns) and the SRAMs' A_WEN and A_MEN
(+0.335 and +0.400 ns from ``rd_en``). This agrees with the timing-only run
(timing-only-1): the read path is the one to fix, and the lane behind the read
registers has the slack to pay for it.

Read-register offset
--------------------

The hook runs after the tree. For each SRAM it finds the register on every
A_DOUT bit (and fails unless that D pin is the bit's only load), hangs a trunk
buffer on the SRAM's clock net at the registers' centre, and one leaf buffer
per eight registers, taken in order along the pin edge. The tree's leaves that
are left empty are removed. The common clock path then ends at the SRAM's own
net, so only the two buffers and their wires differ. We tried three pairs of
cells at the tree stage, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trunk, leaf
     - Offset with OCV and CRPR (ns)
     - Read path setup (ns)
   * - ``buf_8``, ``buf_2``
     - 0.345
     - +0.385
   * - ``buf_8``, ``buf_4``
     - 0.338
     - +0.366
   * - ``buf_16``, ``buf_8``
     - 0.265
     - +0.286

The last pair is kept, because it comes closest to the planned 0.15 to 0.3 ns.
The buffers' intrinsic delay sets the offset, so a smaller leaf did not give a
smaller one. The SRAM's clock pin keeps a slew of 0.06 to 0.09 ns.

Sign-off
--------

``signoff run signoff/score_tile_120.toml`` gave 28 checks passed, with
``record`` failing only because runs/signoff.csv had no row for the grade yet;
the rows were then added from this run. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow
     - +0.282 ns (``rd_en`` to the upper SRAM, at the 75% budget)
   * - Read path, slow
     - +0.303 ns (``u_bank.point[92]``)
   * - Hold, func, fast
     - +0.098 ns
   * - Setup, shift, slow
     - +8.198 ns
   * - Placed cells, cell area
     - 6,646, 108,623 um2
   * - Power (workload)
     - 13.76 mW
   * - Static IR drop
     - 0.03%
   * - Clock skew, port skew
     - 0.470 ns, 0.315 ns

The worst read path, clock lines shortened::

     0.7027 ^ u_bank.u_sram_word1.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     7.6967    8.3994 ^ u_bank.u_sram_word1.u_macro/A_DOUT[28]
     0.0002    8.3996 ^ u_bank.point[92]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     ...
     0.1430    9.1110 ^ read_clock_trunk_1/X (sg13g2_buf_16)
     0.1485    9.2596 ^ read_clock_leaf_1_3/X (sg13g2_buf_8)
    -0.3000    8.9610   clock uncertainty
     0.0669    9.0278   clock reconvergence pessimism
    -0.3249    8.7029   library setup time
               0.3033   slack (MET)

``make check-read-offset`` on this layout, with sign-off's slow parasitics::

    SRAM                             registers     min    mean     max  worst register
    u_bank.u_sram_word0.u_macro             64   0.309   0.313   0.317  u_bank.point[35]$_DFF_PN0_
    u_bank.u_sram_word1.u_macro             64   0.291   0.296   0.299  u_bank.point[91]$_DFF_PN0_
    read_offset: PASS 128 read registers of 2 SRAMs clocked 0.291 ns or more after their SRAM, at least 0.100 ns

The routed offset is 0.291 to 0.317 ns, so the lower SRAM's registers sit up
to 0.017 ns above the planned range. That is well inside sign-off's 0.5 ns
port-register rule, and the lane paths that pay for it kept their margin, so
we left it. ``make check-read-offset-fails`` runs the same check on the
105 MHz tile, whose registers come 0.03 to 0.07 ns after their SRAM, and it
fails there as it should.

Also run on this layout: the tile's scan shift (841 flops in one chain, PASS),
the tile's equivalence with its RTL (EQUIVALENT) and the floorplan check
(PASS). The tile's picture is ``score_tile_120.png`` beside this record.
