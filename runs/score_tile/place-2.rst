tile-place-2: read data without buffers
=======================================

After tile-place-1 every one of the 128 SRAM read data bits (``A_DOUT``) drove a
``sg13g2_buf_1`` before its read register, although the plan puts no logic
between ``DOUT`` and the register. Placement repair had added them for the
SRAM's capacitance limit. The kit's SRAM Liberty gives ``A_DOUT`` a
``max_capacitance`` of ``"6.4e-14"`` under a pF unit, a value in farads, so no
load can meet it and repair buffers every bit without ever clearing the miss.
The same figure stands in the slow, typical and fast views.

The flow now reads run-time copies of the three SRAM views with the limit set
to 0.064 pF, the last load of the pin's delay tables, which is also the value
that sign-off's own timer uses. The copies are made by the tile's make rules
into the build folder, and the floorplan and placement were run again from the
same netlist.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clock)
     - tile-place-1
     - tile-place-2
   * - Buffers between ``A_DOUT`` and the read register
     - 128
     - 0
   * - Instances after placement
     - 6,003
     - 5,890
   * - Worst read register setup slack
     - +1.12 ns
     - +1.22 ns
   * - Setup WNS (``rd_en`` into ``A_MEN``)
     - +1.07 ns
     - +0.99 ns
   * - Hold WNS before repair (``A_DIN``)
     - -0.61 ns
     - -0.61 ns

From the placed report of tile-place-2::

    u_bank.u_sram_word1.u_macro/A_MEN (RM_IHPSG13_1P_1024x64_c2_bm_bist)    8.579    7.588    0.992 (MET)
    u_bank.point[33]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.887    7.664    1.224 (MET)

The read path gained 0.10 ns. The worst setup path moved within the input
budget of ``rd_en`` by placement noise of about 0.08 ns. The sign-off
electrical check later read 8.0 fF on the worst ``A_DOUT`` pin against 64 fF
(tile-route-2), so no ``[[timing.macro_pin]]`` entry and no SDC limit are
needed for these pins.

Not checked in this run: the clock tree and everything after it.
