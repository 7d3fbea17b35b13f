top-route-4: the routed top on the reset-gated outputs
======================================================

The RTL now holds the output ports low with the synchronized resets, and
synthesis folds ``rst_n`` itself into that gating. The first layout of it
showed three things. Paths from ``rst_n`` to the result pads met the port's
asynchronous bound of one clock period less the 9.5 ns output delay, and
missed by 7.1 ns. The AND gate in front of the ``res_clk`` pad lengthened the
forwarded clock, which the router's timer held to one clock period at the port
and missed by 0.67 ns after the tree. And sign-off's shift mode lost hold at
the test inputs::

   fail hold/shift/slow_1p08V_125C | -0.35761 ns, res_stall to u_result_path.u_serializer.u_stall_sync.first_stage$_DFF_PP0_/D
   fail hold/shift/slow_1p08V_125C | -0.17969 ns, ev_data[3] to u_event_receiver.u_fifo.g_entry[1].storage[31]$_DFF_P_/SCD
   fail hold/shift/slow_1p08V_125C | -0.016866 ns, scan_en to u_event_receiver.u_fifo.g_entry[0].storage[35]$_DFF_P_/SCE

The assertion of ``rst_n`` reaches the gated outputs asynchronously, which is
what the ports must do in reset, and its release cannot change them, so those
paths got a false path for setup with that reason. The ``res_clk`` port's bound
only keeps the port from being open, since the output delays of ``res_data``
and ``res_valid`` already count from its arrival, and it now allows 1.5 clock
periods, up to the next data change.

In test mode clk reaches the event and SPI domains through their test muxes
about 0.8 ns later than ev_clk and spi_sck do in the functional mode, which is
the only mode that the flow repairs. The flow's own constraints now time
res_stall, scan_en and the event inputs with the tester's timing less that
0.8 ns. A latch behind each chain's scan input was tried first; it borrowed
time, so sign-off's setup figure read 0, and its opening edge counted as a
late port register of ev_clk, so it was dropped.

Global routing then overflowed by one or two tracks at the channel's east end,
every time on lower levels of the clock tree, which carry a double-spacing rule
that the tree builder gives them because the tiles cover most of the core. Only
the tree's first four levels keep the rule now.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final
   * - Setup, func, slow (sign-off)
     - +0.30 ns
     - +1.53 ns
   * - Hold, shift, slow (sign-off)
     - -0.358 ns
     - +0.301 ns
   * - Hold, fast (sign-off, both modes)
     - +0.103 ns
     - +0.105 ns
   * - res_clk port, slow (router's timer)
     - -0.67 ns
     - met
   * - Global route overflow (final)
     - 1 edge
     - 0

The final layout by stage, from the router's timer with one corner a session
and the sign-off constraints (placement parasitics up to the tree, the flow's
extraction after routing), then from sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold, slow
     - Setup WNS, fast
     - Hold, fast
   * - Placement, ideal clocks
     - -1.71 / -14.64
     - +0.35
     - +1.63
     - +0.12
   * - Clock tree and repair
     - +0.64 / 0
     - +0.32
     - +2.95
     - +0.11
   * - Routed
     - +1.38 / 0
     - +0.29
     - +2.97
     - +0.10
   * - Sign-off, func
     - +1.53 / 0
     - +0.30
     - +2.97
     - +0.10
   * - Sign-off, shift
     - +0.80 / 0
     - +0.30
     - +9.06
     - +0.10

Placement misses only at the result link's outputs and the status pads, which
are timed there against ideal clocks without their pads. The routed top has
12,224 cells of its own (0.233 mm2, fill and antenna cells aside), 0 router
violations, and no antenna violation after repair (74 found, repaired,
rerouted). The four chains hold 549, 549, 549 and 548 flops with 3, 2, 3 and
2 lockup latches, in build/truss_pos/scan_chains.txt. With the pad ring's
cells named in its configuration, sign-off passed slack, clocks, electrical,
sdc, constrained and exceptions.

The chip GDS (build/truss_pos/final/truss_pos.gds) holds the tiles' routed
GDS, the kit's seal ring, the kit's metal fill and our own Activ and GatPoly
fill (0.714 mm2 of Activ squares and 0.239 mm2 of GatPoly). The kit's density
deck passes every global rule and fails the 800 x 800 um window rule of Metal1
to Metal5 in 30 windows over the core:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Windows under 25%
   * - Activ / GatPoly
     - 38.5% / 16.1%
     - 0
   * - Metal1 / Metal2 / Metal3
     - 40.4% / 38.2% / 43.6%
     - 4 / 3 / 6
   * - Metal4 / Metal5
     - 45.5% / 41.0%
     - 3 / 14
   * - TopMetal1 / TopMetal2
     - 42.4% / 45.5%
     - 0

The spine is mostly filler cells, into which the kit's metal fill does not
reach (Metal1 17%, Metal3 21% and Metal5 23% there), and the tiles carry no
fill of their own (Metal5 26% over ``u_tile0``).

Not checked here: the main DRC deck (started on the final GDS, not finished
when this was written), LVS, the stricter antenna deck, IR drop, power and the
scan shift simulation of the routed netlist.
