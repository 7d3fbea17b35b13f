.. Written by scripts/clock_gates (make check-clock-gates) from the routed tile of run tile-lp-5

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Flops
     - Other sinks
     - Register groups
     - Enable slack (ns)
     - Enable startpoint
   * - ``clockgate$_1``
     - inferred
     - 8
     -
     - ``u_lane.best_x (3), u_lane.best_y (5)``
     - 7.077
     - ``u_lane.report_valid$_DFF_PN0_``
   * - ``clockgate$_2``
     - inferred
     - 8
     -
     - ``u_lane.best_score (4), u_lane.best_x (2), u_lane.best_z (2)``
     - 6.738
     - ``u_lane.report_valid$_DFF_PN0_``
   * - ``clockgate$_3``
     - inferred
     - 7
     -
     - ``u_lane.best_score (7)``
     - 7.077
     - ``u_lane.report_valid$_DFF_PN0_``
   * - ``clockgate$_4``
     - inferred
     - 7
     -
     - ``u_lane.best_score (7)``
     - 6.738
     - ``u_lane.report_valid$_DFF_PN0_``
   * - ``clockgate$_5``
     - inferred
     - 7
     -
     - ``u_lane.best_score (6), u_lane.best_slot (1)``
     - 6.738
     - ``u_lane.report_valid$_DFF_PN0_``
   * - ``clockgate$_6``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_x (2), u_lane.slot_best_y (5)``
     - 2.231
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_7``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (4), u_lane.slot_best_x (3)``
     - 2.194
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_8``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (7)``
     - 2.155
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_9``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (7)``
     - 2.155
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_10``
     - inferred
     - 6
     -
     - ``u_lane.slot_best_score (6)``
     - 2.195
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_11``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_x (2), u_lane.slot_best_y (5)``
     - 2.167
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_12``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (4), u_lane.slot_best_x (3)``
     - 2.167
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_13``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (7)``
     - 2.093
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_14``
     - inferred
     - 7
     -
     - ``u_lane.slot_best_score (7)``
     - 2.059
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_15``
     - inferred
     - 6
     -
     - ``u_lane.slot_best_score (6)``
     - 2.131
     - ``u_lane.tag[6][10]$_DFFE_PN0P_``
   * - ``clockgate$_16``
     - inferred
     - 7
     -
     - ``u_lane.tag (7)``
     - 7.094
     - ``u_lane.tag[5][13]$_DFF_PN0_``
   * - ``clockgate$_17``
     - inferred
     - 6
     -
     - ``u_lane.tag (6)``
     - 7.094
     - ``u_lane.tag[5][13]$_DFF_PN0_``
   * - ``clockgate$_18``
     - inferred
     - 7
     -
     - ``u_lane.tag (7)``
     - 6.364
     - ``u_lane.tag[4][13]$_DFF_PN0_``
   * - ``clockgate$_19``
     - inferred
     - 6
     -
     - ``u_lane.tag (6)``
     - 6.364
     - ``u_lane.tag[4][13]$_DFF_PN0_``
   * - ``clockgate$_20``
     - inferred
     - 8
     -
     - ``u_lane.tag (8)``
     - 6.842
     - ``u_lane.tag[3][13]$_DFF_PN0_``
   * - ``clockgate$_21``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (3), u_lane.tag (5)``
     - 6.843
     - ``u_lane.tag[3][13]$_DFF_PN0_``
   * - ``clockgate$_22``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (8)``
     - 6.885
     - ``u_lane.tag[3][13]$_DFF_PN0_``
   * - ``clockgate$_23``
     - inferred
     - 7
     -
     - ``u_lane.negated_sum_term (7)``
     - 6.856
     - ``u_lane.tag[3][13]$_DFF_PN0_``
   * - ``clockgate$_24``
     - inferred
     - 8
     -
     - ``u_lane.tag (8)``
     - 6.041
     - ``u_lane.tag[2][13]$_DFF_PN0_``
   * - ``clockgate$_25``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (3), u_lane.tag (5)``
     - 6.009
     - ``u_lane.tag[2][13]$_DFF_PN0_``
   * - ``clockgate$_26``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (8)``
     - 6.012
     - ``u_lane.tag[2][13]$_DFF_PN0_``
   * - ``clockgate$_27``
     - inferred
     - 7
     -
     - ``u_lane.negated_sum_term (7)``
     - 6.040
     - ``u_lane.tag[2][13]$_DFF_PN0_``
   * - ``clockgate$_28``
     - inferred
     - 8
     -
     - ``u_lane.tag (8)``
     - 6.315
     - ``u_lane.tag[1][13]$_DFF_PN0_``
   * - ``clockgate$_29``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (3), u_lane.tag (5)``
     - 6.512
     - ``u_lane.tag[1][13]$_DFF_PN0_``
   * - ``clockgate$_30``
     - inferred
     - 8
     -
     - ``u_lane.negated_sum_term (8)``
     - 6.255
     - ``u_lane.tag[1][13]$_DFF_PN0_``
   * - ``clockgate$_31``
     - inferred
     - 7
     -
     - ``u_lane.negated_sum_term (7)``
     - 6.214
     - ``u_lane.tag[1][13]$_DFF_PN0_``
   * - ``clockgate$_32``
     - inferred
     - 8
     -
     - ``u_lane.tag (8)``
     - 6.826
     - ``u_lane.tag[0][13]$_DFF_PN0_``
   * - ``clockgate$_33``
     - inferred
     - 7
     -
     - ``u_lane.read_correction (2), u_lane.tag (5)``
     - 6.826
     - ``u_lane.tag[0][13]$_DFF_PN0_``
   * - ``clockgate$_34``
     - inferred
     - 7
     -
     - ``u_lane.read_correction (7)``
     - 6.782
     - ``u_lane.tag[0][13]$_DFF_PN0_``
   * - ``clockgate$_35``
     - inferred
     - 7
     -
     - ``u_lane.read_correction (7)``
     - 6.817
     - ``u_lane.tag[0][13]$_DFF_PN0_``
   * - ``clockgate$_36``
     - inferred
     - 7
     -
     - ``u_lane.tag (7)``
     - 0.868
     - ``rd_en``
   * - ``clockgate$_37``
     - inferred
     - 6
     -
     - ``u_lane.tag (6)``
     - 0.868
     - ``rd_en``
   * - ``clockgate$_38``
     - inferred
     - 8
     -
     - ``u_bank.write_address (8)``
     - 3.425
     - ``wr_en``
   * - ``clockgate$_39``
     - inferred
     - 8
     -
     - ``u_bank.write_address (2), u_bank.write_data (6)``
     - 3.436
     - ``wr_en``
   * - ``clockgate$_40``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.401
     - ``wr_en``
   * - ``clockgate$_41``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.404
     - ``wr_en``
   * - ``clockgate$_42``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.417
     - ``wr_en``
   * - ``clockgate$_43``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.812
     - ``wr_en``
   * - ``clockgate$_44``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.875
     - ``wr_en``
   * - ``clockgate$_45``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 3.425
     - ``wr_en``
   * - ``clockgate$_46``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 3.425
     - ``wr_en``
   * - ``clockgate$_47``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 3.210
     - ``wr_en``
   * - ``clockgate$_48``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.386
     - ``wr_en``
   * - ``clockgate$_49``
     - inferred
     - 8
     -
     - ``u_bank.write_data (8)``
     - 2.386
     - ``wr_en``
   * - ``clockgate$_50``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.404
     - ``wr_en``
   * - ``clockgate$_51``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.848
     - ``wr_en``
   * - ``clockgate$_52``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.849
     - ``wr_en``
   * - ``clockgate$_53``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.848
     - ``wr_en``
   * - ``clockgate$_54``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.710
     - ``wr_en``
   * - ``clockgate$_55``
     - inferred
     - 7
     -
     - ``u_bank.write_data (7)``
     - 2.709
     - ``wr_en``
   * - ``u_bank.u_read_gate.g_cell[0].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.913
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[1].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.300
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[2].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.442
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[3].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.597
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[4].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.593
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[5].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.593
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[6].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.594
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[7].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.594
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[8].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.459
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[9].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.463
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[10].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 7.026
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[11].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.672
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[12].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.673
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[13].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.673
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[14].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.673
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[15].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.673
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[16].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.902
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[17].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.309
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[18].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.309
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[19].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.310
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[20].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.315
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[21].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.319
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[22].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.907
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[23].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 5.907
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[24].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.452
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[25].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.490
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[26].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.490
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[27].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.491
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[28].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.492
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[29].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.491
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[30].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.491
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
   * - ``u_bank.u_read_gate.g_cell[31].u_cell``
     - instantiated
     - 4
     -
     - ``u_bank.point (4)``
     - 6.445
     - ``u_bank.u_read_gate.enable$_DFF_PN1_``
