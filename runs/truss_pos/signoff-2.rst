top-signoff-2: the frozen chip top, SIGNOFF OPEN
================================================

The top was laid out again from the frozen RTL in the outline derived at
freeze (2,970 um die, 2,188.8 um core), with the frozen tile's views, the
port pins on TopMetal1 and the new fill, and signed off with ``--record``. All
checks pass but ``crossings``, whose two reset items stand in signoff/pending
with what was seen::

    PASS  slack        48 of 48 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  crossings    12 of 14 items passed
    SIGNOFF OPEN truss_pos (not signed off): 29 passed; open: crossings; not applicable: frozen, rebuilt, faults, record

The open items::

    reset/rst_n: rst_n to u_compare_tree.survivor_first_x[0]: stage 1 of 2 (u_compare_tree.survivor_first_x[0])
        must feed one flip-flop of its own clock and nothing else, ...
    reset/u_clock_reset.soft_reset_active: u_clock_reset.soft_reset_active to u_event_receiver.byte_count[0]: ...

The check treats the datapath flops as first stages reached straight from
rst_n. Their reset net is rst_dp_n, which the datapath reset synchronizer's
second stage drives in func mode; in the final netlist synthesis built its
test-mode bypass and the soft-reset gating into one nand3/a21oi network. We
have not yet found which path the check follows. The next step is to keep each
bypass as a kit mux cell, as the clock muxes are, and run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - Die / core
     - 2,980 / 2,199.8 um
     - 2,970 / 2,188.8 um
   * - Setup slack, worst (func slow)
     - +0.797 ns
     - +0.538 ns
   * - Setup slack, shift slow
     - +0.80 ns
     - +0.848 ns
   * - Hold slack, worst (fast)
     - +0.105 ns
     - +0.092 ns
   * - Clock skew / port skew
     - 1.30 / 1.05 ns
     - 1.30 / 0.97 ns
   * - Power, workload (tiles 48.8, pads 13.8 mW)
     - 69.6 mW
     - 71.2 mW
   * - Static IR drop
     - 0.39%
     - 0.35% (4.2 mV)
   * - DRC markers
     - density windows 30, GFil.d 18
     - 0
   * - Line / branch coverage, mutants
     - 
     - 100% / 99.3%, 86.7% (control 85%)

The top's standard-cell power in the workload is 71.2 - 48.8 - 13.8 = 8.6 mW
(power check, ``+test=workload``). Not judged by sign-off, and run by our own
scripts: scan shift through the four chains (1,371, 1,371, 1,371 and 1,370
flops: 256 bits each, clean), flat timing, clock report, DC EM and the idle
power ratio (see the run table).
