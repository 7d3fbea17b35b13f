top-route-2: event clock skew, the res_clk port and the channel mouths
======================================================================

Sign-off's timing checks were run on the top-route-1 layout with a trial
configuration that names the pad ring's cells. Setup and hold passed, and two
checks failed::

   fail port_skew/func/slow_1p08V_125C/ev_clk: 1.0995 ns (at most 0.6),
        u_event_receiver.fall_byte[6]$_DFF_NP0_/CLK at 2.732, mean 1.633; 9 of 21 port registers over
   fail paths: 1 of 21 exceptions match no path in any mode: set_max_delay at constraints/truss_pos.func.sdc:78

The nine falling-edge capture flops of the event link were 1.1 ns late because
the input pad passes a falling ev_clk in 1.34 ns and a rising one in 0.15 ns,
and their inverted clock came from the leaves of the ev_clk tree. The ev_clk
test mux had also been placed at the spine, so the tree ran 700 um east and
back. The mux now sits with the capture flops in a region at the channel's
west end, and after the tree the falling-edge flops take their clock from
inverters on the tree's root.

The bound on the ``res_clk`` port made the router's timer count the port as
constrained, but sign-off's timer treats a generated clock's source port as
clock network and finds no path to it. The port now has an output delay of 0
against the falling edge of ``clk`` with its reason in the constraints, which
both timers accept.

With the link registers in their regions, global routing overflowed again, now
at the corners where the channel meets the spine::

   [INFO GRT-9038] Overflow: 8 tracks on 7 gcell edges, 0 edges short of tracks.
   bbox = (1785.6000, 1548.0000) - (1792.8000, 1555.2000)   capacity:8 usage:10

The placer had packed cells into the channel's mouths, where the buses up the
spine's edges cross the channel's own wires. Soft placement blockages of
60 x 60 um at the four mouths cleared it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ev_clk port skew, slow
     - 1.10 ns (limit 0.6)
     - 0.12 ns
   * - Exceptions matching no path
     - 1
     - 0
   * - Global route overflow (final)
     - 8 tracks on 7 edges
     - 0

Not checked here: the shift mode's hold margin across the former clock
domains, the GDS decks.
