tile-cts-1: clock tree with bounded skew
========================================

The first clock tree of the tile was built with the flow's settings alone
(clusters of at most 8 sinks for the fanout limit, 100 um between buffers).
The router's tree builder then spends skew on data paths. It clocked the two
SRAMs early, to give their read paths time, and spread the registers from 0.43
to 1.19 ns. The SRAM clocks came 0.75 ns ahead of the registers' mean arrival,
against the 0.5 ns that the plan and sign-off's port-register rule allow for
macros, and the port registers were as far apart. From a session on the placed
tile at the slow corner, with the constraints read after the tree::

    mean register clock arrival 1.181
    u_bank.u_sram_word0.u_macro/A_CLK  (clk ^) r 0.409:0.453
    u_bank.u_sram_word1.u_macro/A_CLK  (clk ^) r 0.545:0.603

The tree's skew is now bounded at 0.15 ns (``score_tile_CLOCK_SKEW`` in the
tile's make fragment; tools/ passes it to the router). With the bound the tree
balances the SRAMs with the registers, and hold repair does the rest with delay
cells on the SRAM inputs::

    mean register clock arrival 0.613
    u_bank.u_sram_word0.u_macro/A_CLK  (clk ^) r 0.540:0.597
    u_bank.u_sram_word1.u_macro/A_CLK  (clk ^) r 0.535:0.591

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Tree left free
     - Skew bound 0.15 ns
   * - Register clock arrival
     - 0.43 to 1.19 ns
     - 0.56 to 0.64 ns
   * - SRAM clock against the mean
     - -0.75 ns
     - -0.04 ns
   * - Setup WNS before repair
     - +0.35 ns
     - +0.92 ns
   * - Hold WNS before repair
     - -0.04 ns
     - -0.60 ns
   * - Clock inverters of the tree
     - 152
     - 141

The free tree had already met most SRAM hold by skew, which is why its hold
miss was small. That skew would have moved into the top, whose port budgets
count from the mean arrival. After the bounded tree, the constraints were read
again with the tree built, and setup and hold were repaired at both corners
(hold margin 0.1 ns): 308 hold cells, setup +1.20 ns and hold +0.18 ns at slow,
+1.98 and +0.10 ns at fast. The scan enable stays a buffer tree of fanout 8 at
most.

Not checked in this run: extracted timing and the sign-off clock checks, which
followed in tile-route-1 and tile-route-2.
