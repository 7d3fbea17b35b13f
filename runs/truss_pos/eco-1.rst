top-eco-1: the depth correction on the frozen top's routed database
====================================================================

The top's ECO starts from the frozen top's final database (top-signoff-4's
layout), the changed tile's views from tile-eco-1, and the top synthesized
from the patched RTL (9,453 cells against 8,098). The register compare found
256 new registers (the four ``DEPTH_CORR`` registers, the two slots' copies of
them and the four tiles' ``rd_correction`` registers, 64 flops each) and 16
changed ones (the register file's read data), none removed or renamed.

The script first reads the frozen top again with the changed tile's
abstract, so that the four tiles keep their names, origins and orientations
(``u_tile0`` at (390.72, 389.34) R0, ``u_tile1`` at (1778.40, 389.34) MY,
``u_tile2`` and ``u_tile3`` above them) and gain 16 open pins each. It then
copies the changed registers' cones (1,559 cells, 80 rewired pins), sweeps 60
start cells that fed only the replaced read-back, makes the 256 new flops scan
flops on the scan enable's net and stitches 64 of them into each of the four
chains in placement order, and clocks them from 32 new leaves in four new
branches of the built tree (44 clock buffers), never from the root. Start
cells were locked at their size; repair added buffers only (203 for slew and
fanout, 45 for hold). Fillers came back under their own names and places
except the 2,954 that new cells cover. The 64 new nets from the spine to the
tiles' new pins were routed incrementally with the rest of the patch.

The clean ``make signoff`` (clean-signoff-1) rebuilt this layout from the
frozen one and signed it off::

    SIGNOFF PASS truss_pos_eco: 31 passed; not applicable: lock, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen top (top-signoff-4)
     - top-eco-1
   * - Setup slack, worst (shift, slow)
     - +0.210 ns
     - +0.195 ns
   * - Setup slack, func, slow
     - +1.862 ns
     - +1.800 ns
   * - Hold slack, worst (fast)
     - +0.090 ns
     - +0.112 ns
   * - Clock skew / port skew
     - 1.383 / 1.037 ns
     - 1.359 / 1.030 ns
   * - Registers
     - 2,196
     - 2,452
   * - Cells added / removed / resized / moved
     - 
     - 1,886 / 60 / 0 / 0 (goal: at most 2,400 added)
   * - Nets rerouted
     - 
     - 2,484
   * - Power, workload
     - 71.4 mW
     - 74.1 mW
   * - Static IR drop
     - 0.36%
     - 0.38%
   * - DRC, LVS
     - clean
     - clean

The frozen check keeps placement, pins, outline and the clock tree, with the
four recreated tiles, the removed gates, and the new flops and clock buffers
listed in signoff/truss_pos_eco.frozen.toml with their reasons. The ECO's
own checks ran on this layout in the same clean run
(runs/clean-signoff-1.rst).

.. image:: truss_pos_eco_1.png
   :width: 320

The ECO top of the clean run, drawn from its final DEF with
flow/truss_pos/picture.tcl: die, pads, tiles and SRAMs stand where the frozen
top has them, and the new cells lie in the spine.

The strict antenna deck of the kit's notes gave no marker in its 31 rules on
the ECO chip GDS (36 minutes, a development build of this layout).

Weaknesses of the ECO scripts
-----------------------------

The top's own scripts (flow/eco/top_*) stand in for what the shared engine
(flow/eco/eco_lib.tcl, flow/eco/cone_patch.py) does not do at the top yet:

- the patch finder stops on a block input pin that the frozen netlist lacks,
  would remove the scan lockup latches as removed registers, and takes the
  pads as gates, so the top gives it a start netlist with the tiles' new pins
  tied and a copy of the pads' Liberty without functions;
- the engine's scan enable must be a port, and its stitching assumes chains
  that end at a port in one clock domain; the top stitches its runs itself,
  only ahead of rising core-clock flops and never behind a synchronizer's
  first stage;
- the engine seeds new cells at a block's origin and hangs new leaf buffers
  on start nets up to the fanout limit whatever their driver; at the top one
  ``sg13g2_inv_2`` so loaded slowed its leaves by 0.82 ns and broke hold on
  start scan paths by 0.34 ns, so the top places the new cells globally among
  the locked start cells and copies new clock branches from start paths;
- repair estimates unrouted new nets as wireless, so its slack reads
  optimistic (+0.18 ns at repair against -0.07 ns at sign-off on a first
  layout); the final layout's slack is the sign-off's;
- the four recreated tiles cannot be named in the frozen check's except
  list, because the check sees them unchanged; the reason stands in
  ``[frozen].reason``;
- flow/eco/top_start_netlist.py imports functions of cone_patch.py, so a
  change of that interface breaks it.

