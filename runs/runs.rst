Runs
====

One row per run that decided something. Slack is at the slow corner
(slow_1p08V_125C) with 0.3 ns setup uncertainty and 5% derates, in ns. Hold
before the clock tree is read with ideal clocks and no hold repair, so it is
not a result yet. Overflow is from a trial global route of the placed
database. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - `tile-synth-1 <score_tile/synth-1.rst>`_
     - score_tile
     - synthesis
     - +0.21 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - `tile-place-1 <score_tile/place-1.rst>`_
     - score_tile
     - detailed placement
     - +0.99
     - 0
     - -0.61
     - 0
     - not run
     - 0.827
   * - `tile-place-2 <score_tile/place-2.rst>`_
     - score_tile
     - detailed placement
     - +0.99
     - 0
     - -0.61
     - 0
     - not run
     - 0.827
   * - `tile-cts-1 <score_tile/cts-1.rst>`_
     - score_tile
     - clock tree
     - +1.20
     - 0
     - +0.14 (fast)
     - 
     - not run
     - 0.827
   * - `tile-route-1 <score_tile/route-1.rst>`_
     - score_tile
     - GDS
     - +1.201
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 0.827
   * - `tile-route-2 <score_tile/route-2.rst>`_
     - score_tile
     - GDS, sign-off
     - +1.205
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 0.827
   * - `top-synth-1 <truss_pos/synth-1.rst>`_
     - truss_pos
     - synthesis
     - -1.19 (estimate)
     - 
     - 
     - 
     - 
     - 
   * - `top-place-1 <truss_pos/place-1.rst>`_
     - truss_pos
     - detailed placement
     - -1.21
     - -7.64
     - +0.23
     - 6 edges
     - not run
     - 8.880
   * - `top-route-1 <truss_pos/route-1.rst>`_
     - truss_pos
     - GDS
     - +0.85 (router)
     - 0
     - 
     - a few tracks, Metal2
     - 0
     - 8.880
   * - `top-route-2 <truss_pos/route-2.rst>`_
     - truss_pos
     - GDS, timing sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - 8.880
   * - `top-route-3 <truss_pos/route-3.rst>`_
     - truss_pos
     - GDS, timing sign-off
     - +1.63 (fast)
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 8.880
   * - `top-route-4 <truss_pos/route-4.rst>`_
     - truss_pos
     - GDS, whole sign-off
     - +0.797
     - 0
     - +0.105
     - 0
     - 30 density windows
     - 8.880
   * - `top-fill-1 <truss_pos/fill-1.rst>`_
     - truss_pos
     - GDS with own fill (trial)
     - 
     - 
     - 
     - 
     - density clean
     - 8.880
   * - `tile-signoff-1 <score_tile/signoff-1.rst>`_
     - score_tile
     - whole sign-off, PASS
     - +1.205
     - 0
     - +0.096
     - 0
     - 0
     - 0.827
   * - `freeze <truss_pos/freeze.rst>`_
     - both
     - RTL freeze, outline
     - 
     - 
     - 
     - 
     - 
     - 8.821
   * - `top-signoff-1 <truss_pos/signoff-1.rst>`_
     - truss_pos
     - whole sign-off, FAIL
     - +0.797
     - 0
     - +0.105
     - 0
     - 48
     - 8.880
   * - `tile-signoff-2 <score_tile/signoff-2.rst>`_
     - score_tile
     - whole sign-off, PASS (frozen)
     - +1.115
     - 0
     - +0.098
     - 0
     - 0
     - 0.827
   * - `top-signoff-2 <truss_pos/signoff-2.rst>`_
     - truss_pos
     - whole sign-off, OPEN (frozen)
     - +0.538
     - 0
     - +0.092
     - 0
     - 0
     - 8.821
   * - `top-signoff-3 <truss_pos/signoff-3.rst>`_
     - truss_pos
     - clean rebuild, whole sign-off, OPEN but record
     - +0.299
     - 0
     - +0.094
     - 0
     - 0
     - 8.821
   * - `top-signoff-4 <truss_pos/signoff-4.rst>`_
     - truss_pos
     - whole sign-off, PASS (frozen, reset bypass kept as a mux)
     - +0.210
     - 0
     - +0.090
     - 0
     - 0
     - 8.821
   * - `top-extra-drc-1 <truss_pos/extra-drc-1.rst>`_
     - truss_pos
     - the kit's whole DRC runset and the strict antenna deck on the GDS of top-signoff-3
     - 
     - 
     - 
     - 
     - 8,204 off-grid pins in the kit's macros, 820 Pad.fR (recommended); antenna 0
     - 8.821
   * - `tile-eco-1 <score_tile/eco-1.rst>`_
     - score_tile_eco
     - ECO on the frozen routed tile, whole sign-off, PASS
     - +1.103
     - 0
     - +0.097
     - 0
     - 0
     - 0.827
   * - `top-eco-1 <truss_pos/eco-1.rst>`_
     - truss_pos_eco
     - ECO on the frozen routed top, whole sign-off, PASS
     - +0.195
     - 0
     - +0.112
     - 0
     - 0
     - 8.821
   * - `clean-signoff-1 <clean-signoff-1.rst>`_
     - all four
     - clean make signoff: four SIGNOFF PASS, own checks pass, release bars
     - +0.195 (worst of four)
     - 0
     - +0.090 (worst of four)
     - 0
     - 0
     - 8.821
   * - `release-1.0.1 <release-1.0.1.rst>`_
     - all four
     - clean make release of 664e267: four SIGNOFF PASS, own checks pass, release bars PASS
     - +0.195 (worst of four)
     - 0
     - +0.090 (worst of four)
     - 0
     - 0
     - 8.821
   * - `timing-only-1 <truss_pos_120/timing-only-1.rst>`_
     - truss_pos_eco at 8.333 ns
     - flat timing of the released ECO layouts, no layout
     - +0.022 (read path)
     - 0
     - +0.112
     - 
     - 
     - 8.821
   * - `tile-120-1 <score_tile_120/layout-1.rst>`_
     - score_tile_120
     - whole sign-off, all checks but record PASS; read registers 0.291 to 0.317 ns after their SRAM
     - +0.282
     - 0
     - +0.098
     - 0
     - 0
     - 0.827
   * - `tile-120-2 <score_tile_120/layout-2.rst>`_
     - score_tile_120
     - whole sign-off, PASS; read registers 0.237 to 0.275 ns after their SRAM
     - +0.217
     - 0
     - +0.114
     - 0
     - 0
     - 0.827
   * - `top-120-1 <truss_pos_120/layout-1.rst>`_
     - truss_pos_120
     - whole sign-off, all checks but record PASS; own checks pass
     - +0.515
     - 0
     - +0.089
     - 0
     - 0
     - 8.821
   * - `release-1.1 <release-1.1.rst>`_
     - all six
     - make release-released and make release-120 of 9f4b8c5 side by side (a first pair, of 91113bc, lacked the grade's four-state companion): six SIGNOFF PASS, own checks pass, release bars PASS
     - +0.195 (worst of six; grade +0.217 tile, +0.515 top)
     - 0
     - +0.089 (worst of six)
     - 0
     - 0
     - 8.821
   * - `top-120-extra-drc-1 <truss_pos_120/extra-drc-1.rst>`_
     - truss_pos_120
     - the kit's DRC runner and the strict antenna deck on the grade's chip GDS of release-1.1
     - 
     - 
     - 
     - 
     - 8,204 off-grid pins in the kit's macros, 820 Pad.fR (recommended); extra-rules table stopped without result; antenna 0
     - 8.821
   * - `tile-120-3 <score_tile_120/layout-3.rst>`_
     - score_tile_120
     - laid out again with 8 spare clusters; whole sign-off PASS
     - +0.159
     - 0
     - +0.099
     - 0
     - 0
     - 0.827
   * - `top-120-2 <truss_pos_120/layout-2.rst>`_
     - truss_pos_120
     - laid out again with 41 spare clusters; whole sign-off, all checks but record (cell area +4.6%) PASS; own checks pass
     - +0.618
     - 0
     - +0.098
     - 0
     - 0
     - 8.821
   * - `metal-1 <truss_pos_120_metal/metal-1.rst>`_
     - truss_pos_120_metal
     - delta on 9 spares, 38 nets rerouted on Metal2 to Metal4; whole sign-off PASS (recorded); own checks pass
     - +0.618
     - 0
     - +0.098
     - 0
     - 0
     - 8.821
   * - `release-1.2 <release-1.2.rst>`_
     - all seven
     - make release-released and make release-120 (with SIGNOFF_RECORD=--record) of fe61569 side by side: seven SIGNOFF PASS in whole runs, own checks pass, release bars PASS (truss_pos_eco's bar repeated alone after the kernel killed it for memory)
     - +0.159 (grade tile; top and metal +0.618)
     - 0
     - +0.090 (worst of seven)
     - 0
     - 0
     - 8.821
   * - `tile-lp-1 to tile-lp-5 <score_tile_120_lp/layout-1.rst>`_
     - score_tile_120_lp
     - five layouts of the low-power tile; tile-lp-5 whole sign-off PASS (recorded), 12.132 mW against 12.26
     - +0.261
     - 0
     - +0.101
     - 0
     - 0
     - 0.827
   * - `top-lp-1 to top-lp-4 <truss_pos_120_lp/layout-1.rst>`_
     - truss_pos_120_lp
     - four layouts of the low-power top; top-lp-4 whole sign-off PASS (recorded), 71.965 mW against 75.72; own checks pass
     - +0.525
     - 0
     - +0.076
     - 0
     - 0
     - 8.821
   * - `release-1.3 <release-1.3.rst>`_
     - all nine
     - make release-released, make release-120 and make release-120-lp (with SIGNOFF_RECORD=--record) of f9728b7 side by side, bars one at a time: nine SIGNOFF PASS in whole runs and under the bars, each target exit 0, own checks pass, every companion fails
     - +0.159 (grade tile; LP tile +0.261, LP top +0.525)
     - 0
     - +0.076 (worst of nine)
     - 0
     - 0
     - 8.821
   * - `mend-1 <receiver_mend/mend-1.rst>`_
     - truss_pos_eco, truss_pos_120, truss_pos_120_metal, truss_pos_120_lp
     - receiver mend: ECO on the frozen databases again, delta on spares of the three routed tops (two shapes dropped on sign-off's crossings check, scan links added after the scan check); three tiles and four tops whole sign-off PASS (recorded), own checks pass, every companion fails
     - +0.204 (ECO top; grade and metal +0.618, LP +0.524)
     - 0
     - +0.076 (LP top; ECO +0.100, grade and metal +0.098)
     - 0
     - 0
     - 8.821
   * - `mend-2 <receiver_mend/mend-2.rst>`_
     - truss_pos_eco, truss_pos_120, truss_pos_120_metal, truss_pos_120_lp
     - one release of the event side: ECO on the frozen databases again, delta of 12 spares on the three routed tops (first stage feeding several stages refused by the crossings check, falling-edge flop moved beside its clock leaf after slew and shift skew failures); three tiles and four tops whole sign-off PASS (recorded), own checks pass, every companion fails
     - +0.202 (ECO top; grade and metal +0.617, LP +0.524)
     - 0
     - +0.076 (LP top; ECO +0.105, grade and metal +0.091)
     - 0
     - 0
     - 8.821
   * - `clean-signoff-2 <clean-signoff-2.rst>`_
     - all four
     - clean make signoff of 7caacf6, with the source copies as prerequisites: four SIGNOFF PASS, own checks pass, thirteen companions fail
     - within the recorded figures' tolerance (record items pass)
     - 0
     - within the recorded figures' tolerance
     - 0
     - 0 in sign-off
     - 8.821
   * - `tm2-space-1 <truss_pos/tm2-space-1.rst>`_
     - truss_pos, truss_pos_eco, truss_pos_120, truss_pos_120_metal, truss_pos_120_lp
     - own check of the kit's recommended rule TM2.bR on the five chip GDS
     - 
     - 
     - 
     - 
     - TM2.bR missed once in each: 4.21 um over 60.72 um at (330.36, 2580.89)
     - 8.821
   * - `clean-signoff-120-1 <clean-signoff-120-1.rst>`_
     - score_tile_120, truss_pos_120, truss_pos_120_metal, score_tile_120_lp, truss_pos_120_lp
     - make signoff-120, signoff-120-metal and signoff-120-lp from clean build folders: five SIGNOFF PASS; own checks first stopped on the other configuration's tile views, pass after the mend delta check was split
     - +0.617 (grade and metal top), +0.524 (LP top)
     - 0
     - +0.076 (LP top), +0.091 (grade and metal top)
     - 0
     - 0 in sign-off
     - 8.821
   * - `mend-comments-1 <receiver_mend/mend-comments-1.rst>`_
     - score_tile_eco, truss_pos_eco, score_tile_120, truss_pos_120, truss_pos_120_metal, score_tile_120_lp, truss_pos_120_lp
     - the mend's patch and delta with corrected comments (75c2f01): seven SIGNOFF PASS, own checks pass, companions fail; netlists, routed DEF, SPEF and GDS the same as before, figures those of runs/signoff.csv
     - +0.201 (ECO top), +0.617 (grade and metal top), +0.524 (LP top)
     - 0
     - +0.105 (ECO top), +0.091 (grade and metal top), +0.076 (LP top)
     - 0
     - 0 in sign-off
     - 8.821
