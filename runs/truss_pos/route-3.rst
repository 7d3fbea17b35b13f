top-route-3: test-mode hold across the former clock domains
===========================================================

The next layout passed sign-off's clock checks, and two smaller faults showed.
The one inverter that clocked the nine falling-edge capture flops broke the
kit's fanout limit of 8 (``ev_fall_clock_inverter/Y 9 (at most 8)``), so two
inverters now share them. And the shift mode's hold slack at the fast corner
was only 5 ps::

   hold/shift/fast_1p32V_m40C | 0.005491 ns (at least 0),
        u_event_receiver.u_fifo.read_pointer_gray[2]$_DFFE_PP0P_/Q to
        u_event_receiver.u_fifo.u_read_pointer_sync.first_stage[2]$_DFF_PP0_/D

In test mode the crossings between clk, ev_clk and spi_sck become paths of one
clock between trees that the tree builder balanced apart, while the flow
repairs hold in the functional mode alone, where those crossings have no hold
check. The flow's constraints (never sign-off's) now give every crossing a
minimum delay of 0.6 ns, so hold repair pads the short ones, such as the SPI
table word into the table writer and the FIFO pointers into their
synchronizers. That took 609 delay cells after the tree and 751 after global
routing, 0.5% of the top's cell area, and left one gcell edge of the clock
trunks under the corner of ``u_tile3`` one track over. Metal4, which carries
those trunks, now keeps 90% of its tracks for global routing, and the overflow
went.

This run was still on the RTL from before the output ports were gated with the
synchronized resets. top-route-4 repeats the layout on the RTL with that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold, shift, fast (sign-off)
     - +0.005 ns
     - +0.096 ns
   * - Hold, func, fast (sign-off)
     - +0.103 ns
     - +0.096 ns
   * - Setup, func, slow (sign-off)
     - +1.63 ns
     - +1.12 ns
   * - Fanout over 8
     - 1 pin
     - 0
   * - Global route overflow (final)
     - 1 edge
     - 0
   * - Logic cells of the top
     - 10,589
     - 12,040

Not checked here: the GDS decks, IR drop and power.
