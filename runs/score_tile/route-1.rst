tile-route-1: first routed tile, SRAM hold margin short
=======================================================

The tile of tile-cts-1 went through global routing, repair on the global routes,
antenna repair, detailed routing and fill (no decap cells) to GDS. Global
routing ended with no overflow (Metal2 35%, Metal3 32%, Metal4 16%, Metal5 6%
of the adjusted resources). Detailed routing ended with no violation after its
second pass. Antenna repair added 85 diodes and moved 67 wires up a layer, after
which the router's antenna check found no violation.

Sign-off's timing (``signoff run signoff/score_tile.toml --only
slack,electrical``) passed, but the fast corner kept only 0.044 ns of hold on an
SRAM address pin, where the plan asks for 0.1 ns at the SRAMs. Repair had aimed
at 0.1 ns on global-route estimates, and the routed wires took about 0.06 ns off
that path. From sign-off's ``timing/func/fast_1p32V_m40C/hold.rpt``::

    0.2566 ^ u_bank.write_address[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    0.4200 ^ u_bank.write_address[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.6685 ^ hold1740/X (sg13g2_buf_1)
    0.6690 ^ u_bank.u_sram_word1.u_macro/A_ADDR[2] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    0.2698 ^ u_bank.u_sram_word1.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    0.3143    0.6248   library hold time
              0.0442   slack (MET)

The hold margin of the flow was raised from 0.1 to 0.15 ns for tile-route-2, so
that about 0.1 ns is left after routing. Setup has over 1.2 ns to spare, so the
extra delay cells cost only area.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - tile-route-1 (margin 0.1 ns)
     - tile-route-2 (margin 0.15 ns)
   * - Setup WNS, slow / typical / fast
     - +1.201 / +1.813 / +2.058 ns
     - +1.205 / +1.736 / +1.987 ns
   * - Hold WNS, slow / typical / fast
     - +0.201 / +0.125 / +0.044 ns
     - +0.332 / +0.186 / +0.096 ns
   * - Hold cells (after the tree, after global routing)
     - 308 + 40
     - 366 + 58
   * - Timing repair buffers in all
     - 1,050
     - 1,127

Not checked in this run: the other sign-off checks, which ran on tile-route-2.
