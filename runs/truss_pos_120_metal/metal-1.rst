metal-1: the metal revision of the grade's top
==============================================

The first metal-only change of the 120 MHz grade's top: ``DROPS`` saturates at
0xFFFF and ``ID`` reads 0x7107 (interface specification, Metal revision). The
nine-gate delta (``eco/metal_delta.json``) was applied by the metal stages
(flow/truss_pos_120_metal) to the grade's routed top with spares of layout
top-120-2, at ``NUM_CORES=8``.

Before the layout, ``make truss_pos_120_metal-delta-equiv`` proved the grade's
synthesized netlist with the delta equal to the metal RTL::

    Verdict: EQUIVALENT (exit 0)

and its companion (the counter's event gate fed from the ID select) ended
``NOT-EQUIVALENT`` with ``metal_drop_event`` as the suspect.

Spares used
-----------

Each gate took the free spare of its kind nearest to the pins that it joins,
among the clusters within 450 um of the register file's centre. The register
file lies in the middle of the spine, between cluster rows 6 and 8, so the
spares came from five clusters there. From build/truss_pos_120_metal/delta.txt::

    metal_drops_ones0      nand4  spare_spine_r06c0_nand4       169.0 um from its pins
    metal_drops_ones1      nand4  spare_spine_r07c0_nand4       127.8 um from its pins
    metal_drops_ones2      nand4  spare_spine_r08c0_nand4       190.5 um from its pins
    metal_drops_ones3      nand4  spare_spine_r07c1_nand4       213.1 um from its pins
    metal_drops_full       nor4   spare_spine_r07c0_nor4         45.0 um from its pins
    metal_drop_event       nor2   spare_spine_r07c0_nor2        109.1 um from its pins
    metal_drop_event_n     inv1   spare_spine_r07c0_inv1        140.5 um from its pins
    metal_id_select_n      inv1   spare_spine_r07c1_inv1        128.3 um from its pins
    metal_read_value1      nand4  spare_spine_r06c1_nand4       182.9 um from its pins

Nets changed
------------

38 nets changed. Nine are new (the gates' outputs). Nine lost a pin and were
routed anew on Metal2 to Metal4: ``_06932_`` (the ungated drop event, now only
to ``irq_drop``), ``_06845_`` (the old bit 1 of the read value, now without a
load) and seven tie nets of the used spares (``spare_spine_r06c0_low1``,
``r06c1_low1``, ``r07c0_low0``, ``r07c0_low1``, ``r07c1_low0``, ``r07c1_low1``,
``r08c0_low1``). Twenty only gained a pin and kept their wire, with a branch
added below Metal5: the sixteen ``drops`` bits, the ID decode ``_06832_`` and
the three read-mux terms ``_06842_`` to ``_06844_``.

The stage took four tries to reach this split, each stopped by one of its
own guards:

#. Every touched net routed anew: stopped on ``_06832_``, which has wire on
   Metal5, since rerouting it would change the masks above Metal4.
#. Grown nets keeping every shape of their wire: stopped on ``_06842_``, whose
   Metal2 wire the router reshaped to add the branch.
#. Grown nets keeping only their shapes above Metal4, with the layer bound on
   the rerouted nets alone: stopped on ``drops[13]``, which got a branch on
   Metal5.
#. The layer bound also on every grown net that has no wire above Metal4:
   passed.

From the stage's log::

    ECO: 9 delta gates on spares, 38 nets touched
    ECO: 18 nets that lost a pin lost their wires, 20 nets keep theirs and gain a branch
    ECO: 0 antenna violations after detailed route
    ECO: 18 nets routed anew on Metal2 to Metal4, 1787.6 um of wire, 20 nets with a branch added; 13969 other nets and every cell held

(The 18 nets routed anew are the nine new nets and the nine that lost a pin.)

Masks changed
-------------

``make mask-list-120`` compared the revision's chip GDS with the committed
digests of the base::

    differs: 8/0 Metal1.drawing, 14967301 shapes against 14967315
    differs: 10/0 Metal2.drawing, 6599741 shapes against 6599844
    differs: 10/22 Metal2.filler, 356883 shapes against 356813
    differs: 19/0 Via1.drawing, 5725704 shapes against 5725718
    differs: 29/0 Via2.drawing, 3072864 shapes against 3072944
    differs: 30/0 Metal3.drawing, 2580110 shapes against 2580338
    differs: 30/22 Metal3.filler, 255614 shapes against 255374
    differs: 49/0 Via3.drawing, 1688671 shapes against 1688757
    differs: 50/0 Metal4.drawing, 327645 shapes against 327755
    differs: 50/22 Metal4.filler, 321817 shapes against 321523
    layer digests: 10 of 57 layers differ (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)

Seven masks: Metal1 to Metal4 and Via1 to Via3. Every base layer, Via4,
Metal5, the top metals, the seal ring and the front-end fill are unchanged.
Metal fill changed on Metal2 to Metal4 only, where the new wires displaced it.

Timing through the change
-------------------------

The routing stage extracts the layout and times every path through the new
nets at both corners; it would stop on a miss, since only spares may repair
it. Worst paths::

    setup, slow: +4.546 ns  u_drop_sync.q -> ... -> drops[15]
    setup, slow: +4.842 ns  register_address[4] -> ... -> read_data[1]
    hold,  slow: +0.656 ns  drops[12] -> nand4 -> nor4 -> nor2 -> inv -> _13915_ -> drops[0]
    hold,  fast: +0.237 ns  drops[12] -> ... -> drops[0]
    hold,  fast: +0.244 ns  register_address[0] (spi_sck) -> ... -> read_data[1]

Both are above the hold margin of 0.1 ns that the stage keeps, so no spare
delay gate was used.

The stage's hold repair was run once with a trial margin of 0.3 ns (run
metal-hold-trial-1, ``make .../layout/2_route.odb METAL_HOLD_MARGIN=0.3`` on
this build, not kept). Three load pins of new nets were under it, and each got
a spare delay gate: ``spine_r06c0`` in front of ``_13915_/B`` (0.237 ns),
``spine_r07c0`` in front of ``_13916_/A`` (0.297 ns) and ``spine_r07c1`` in
front of ``_13828_/A1`` (0.244 ns). The pass with those repairs moved a held
net, ``u_search_correction.slot_correction[63]``, whose flop sits beside
cluster ``spine_r07c1``, and the stage's guard caught it. The stage then gave
that repair the next nearest delay gate (``spine_r06c1``), and the pass after
held every other wire::

    ECO: 24 nets routed anew on Metal2 to Metal4, 2317.6 um of wire, 20 nets with a branch added; 13966 other nets and every cell held
    ECO: worst hold slack through the new nets at fast: 0.47
    ECO: 3 spare delay gates used for hold

The trial's layout was not signed off. Two tries before it, a second routing
pass after the first and a repair on the global routes' estimate, were
dropped: the first moved held nets, and the second saw every pin above 0.3 ns.

.. image:: metal_change.png
   :width: 300

The cells around the change, with the nine new nets highlighted (every other
wire hidden), from the revision's DEF (``make truss_pos_120_metal-picture``).

Sign-off
--------

``signoff run signoff/truss_pos_120_metal.toml --record`` gave SIGNOFF PASS,
33 checks, with its figures written to runs/signoff.csv as the configuration's
first record. Among them:

* frozen: 11 items, with ``cells_added``, ``cells_removed``, ``cells_moved``
  and ``cells_resized`` all 0 (the four goals) and ``nets_rerouted`` 38; the
  base layers, ports, pins, outline and clock tree of top-120-2 kept, and
  Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged;
* rebuilt: both committed digests (tile and chip) equal to the rebuilt base's,
  and the fault ``base_cell_moved`` (one nand2 of the chip GDS moved by one
  site) made that item fail, as it must;
* equiv and rtl against the metal copy's synthesis and RTL;
* timing: setup +0.618 ns (shift, slow; func +0.778 ns), hold +0.098 ns
  (fast), the same as top-120-2, since no path through the change is the worst;
* IR drop 0.427%, DRC and LVS clean, bench with both patches passing.

The metal revision's own checks (``make metal-own-checks``) passed:
four-state on the metal RTL (34 control outputs) and on the final netlists,
scan shift through all four chains (1,454, 1,454, 1,454, 1,453, no spare flop
used), idle ratio 7.2%, DC EM 0.074 in the tile and 0.179 at the top,
utilization 54.5%, the clock report, flat timing (+0.287 ns func, +0.617 ns
shift, hold +0.098 ns), both equivalence checks, and the saturation runs (the
short one and the full one from reset). ``make metal-own-checks-fail`` saw each
companion fail on its damaged input. The first run of those companions stopped
on the scan check's, whose damage fell on a spare flop's tied enable; the
companion now skips spare flops (commit a731e48).
