.. Written by scripts/clock_gates (make lp-own-checks) from the routed top of run top-lp-4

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
     - ``u_event_buffer.energy_slot (1), u_event_buffer.tail (1), u_event_receiver.u_fifo.read_pointer (3), u_event_receiver.u_fifo.read_pointer_gray (3)``
     - 4.653
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_2``
     - inferred
     - 6
     -
     - ``u_spi_registers.u_register_file.read_data (6)``
     - 6.794
     - ``u_spi_registers.u_register_file.u_read_sync.q$_DFF_PN0_``
   * - ``clockgate$_3``
     - inferred
     - 6
     -
     - ``u_spi_registers.u_register_file.read_data (6)``
     - 6.792
     - ``u_spi_registers.u_register_file.u_read_sync.q$_DFF_PN0_``
   * - ``clockgate$_4``
     - inferred
     - 6
     -
     - ``u_spi_registers.u_register_file.read_data (4), u_spi_registers.u_register_file.read_done_toggle (1), u_spi_registers.u_register_file.read_seen (1)``
     - 6.794
     - ``u_spi_registers.u_register_file.u_read_sync.q$_DFF_PN0_``
   * - ``clockgate$_5``
     - inferred
     - 4
     -
     - ``u_spi_registers.u_table_writer.step (4)``
     - 6.453
     - ``u_spi_registers.u_table_writer.step[2]$_DFFE_PN0P_``
   * - ``clockgate$_6``
     - inferred
     - 4
     -
     - ``u_search_sequencer.drain_count (4)``
     - 4.273
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_7``
     - inferred
     - 4
     -
     - ``u_search_sequencer.drain_count (4)``
     - 4.565
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_8``
     - inferred
     - 5
     -
     - ``u_clock_reset.soft_reset_count (5)``
     - 6.478
     - ``u_clock_reset.soft_reset_count[4]$_DFFE_PN0P_``
   * - ``clockgate$_9``
     - inferred
     - 5
     -
     - ``u_search_sequencer.reads_left (5)``
     - 5.107
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_10``
     - inferred
     - 5
     -
     - ``u_result_path.u_serializer.res_data (5)``
     - 6.816
     - ``u_result_path.u_serializer.phase$_DFF_PN0_``
   * - ``clockgate$_11``
     - inferred
     - 4
     -
     - ``u_result_path.u_serializer.res_data (3), u_result_path.u_serializer.res_valid (1)``
     - 6.812
     - ``u_result_path.u_serializer.phase$_DFF_PN0_``
   * - ``clockgate$_12``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.699
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_13``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.702
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_14``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 6.081
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_15``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 6.079
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_16``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.698
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_17``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.698
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_18``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.701
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_19``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.704
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_20``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.775
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_21``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.776
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_22``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 6.174
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_23``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 6.173
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_24``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.775
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_25``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.772
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_26``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.778
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_27``
     - inferred
     - 8
     -
     - ``u_result_path.u_fifo.entry (8)``
     - 5.778
     - ``u_search_sequencer.result_push$_DFF_PN0_``
   * - ``clockgate$_28``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_timestamp (8)``
     - 4.976
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_29``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_timestamp (8)``
     - 4.577
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_30``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.304
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_31``
     - inferred
     - 8
     - ``latch scan_lockup_0_1/GATE_N``
     - ``u_event_buffer.slot_counts (8)``
     - 3.621
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_32``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.288
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_33``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.622
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_34``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.288
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_35``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.153
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_36``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.689
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_37``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.146
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_38``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.689
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_39``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.575
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_40``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.305
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_41``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.620
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_42``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.304
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_43``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.622
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_44``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.289
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_45``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.156
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_46``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.174
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_47``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.574
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_48``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.152
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_49``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 4.576
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_50``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.494
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_51``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.502
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_52``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.505
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_53``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.501
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_54``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.503
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_55``
     - inferred
     - 8
     -
     - ``u_event_buffer.partial (8)``
     - 4.473
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_56``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_timestamp (8)``
     - 3.275
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_57``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_timestamp (8)``
     - 3.472
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_58``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.701
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_59``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.766
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_60``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.684
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_61``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.767
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_62``
     - inferred
     - 8
     - ``latch scan_lockup_1_1/GATE_N``
     - ``u_event_buffer.slot_counts (8)``
     - 2.685
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_63``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.247
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_64``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.833
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_65``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.539
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_66``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.831
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_67``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.544
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_68``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.701
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_69``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.830
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_70``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.700
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_71``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.829
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_72``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 2.685
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_73``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.542
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_74``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.271
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_75``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.542
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_76``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.271
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_77``
     - inferred
     - 8
     -
     - ``u_event_buffer.slot_counts (8)``
     - 3.545
     - ``u_search_sequencer.state[1][0]$_DFFE_PN0P_``
   * - ``clockgate$_78``
     - inferred
     - 6
     -
     - ``u_event_buffer.slot_energy (6)``
     - 6.734
     - ``u_event_buffer.energy_slot$_DFFE_PN0P_``
   * - ``clockgate$_79``
     - inferred
     - 6
     -
     - ``u_event_buffer.slot_energy (6)``
     - 6.736
     - ``u_event_buffer.energy_slot$_DFFE_PN0P_``
   * - ``clockgate$_80``
     - inferred
     - 6
     -
     - ``u_event_buffer.slot_energy (6)``
     - 6.789
     - ``u_event_buffer.energy_slot$_DFFE_PN0P_``
   * - ``clockgate$_81``
     - inferred
     - 6
     -
     - ``u_event_buffer.slot_energy (6)``
     - 6.789
     - ``u_event_buffer.energy_slot$_DFFE_PN0P_``
   * - ``clockgate$_82``
     - inferred
     - 8
     -
     - ``u_event_buffer.cnt_data (8)``
     - 3.590
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_83``
     - inferred
     - 8
     -
     - ``u_event_buffer.cnt_data (8)``
     - 3.161
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_84``
     - inferred
     - 8
     -
     - ``u_event_buffer.cnt_data (8)``
     - 3.572
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_85``
     - inferred
     - 8
     -
     - ``u_event_buffer.cnt_data (8)``
     - 3.161
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_86``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.571
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_87``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.133
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_88``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.207
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_89``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.578
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_90``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.207
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_91``
     - inferred
     - 7
     -
     - ``u_event_buffer.cnt_data (7)``
     - 3.207
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_92``
     - inferred
     - 7
     -
     - ``u_event_buffer.beat (1), u_event_buffer.cnt_data (6)``
     - 3.582
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_93``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 6.172
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_94``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 6.171
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_95``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 6.162
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_96``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_x (1), u_compare_tree.winner_y (5), u_compare_tree.winner_z (2)``
     - 6.162
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_97``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_x (4), u_compare_tree.winner_x (4)``
     - 6.168
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_98``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_x (6), u_compare_tree.winner_first_y (2)``
     - 6.278
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_99``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_y (8)``
     - 6.278
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_100``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.497
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_101``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.497
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_102``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.175
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_103``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.175
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_104``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 4.960
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_105``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.036
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_106``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.616
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_107``
     - inferred
     - 8
     -
     - ``u_search_correction.rd_correction (8)``
     - 5.616
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_108``
     - inferred
     - 7
     -
     - ``u_search_walker.row_start_x (7)``
     - 5.832
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_109``
     - inferred
     - 7
     -
     - ``u_search_walker.row_start_x (7)``
     - 5.832
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_110``
     - inferred
     - 6
     -
     - ``u_search_walker.row_start_x (6)``
     - 5.824
     - ``u_search_sequencer.rd_en$_DFF_PN0_``
   * - ``clockgate$_111``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.849
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_112``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.411
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_113``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.426
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_114``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.410
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_115``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.851
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_116``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.405
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_117``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.427
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_118``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.406
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_119``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.265
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_120``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.005
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_121``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.265
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_122``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.005
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_123``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.347
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_124``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 2.999
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_125``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.265
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_126``
     - inferred
     - 8
     -
     - ``u_search_correction.slot_correction (8)``
     - 3.005
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_127``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 5.654
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_128``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 5.654
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_129``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_score (8)``
     - 5.628
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_130``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_x (1), u_compare_tree.winner_y (5), u_compare_tree.winner_z (2)``
     - 5.628
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_131``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_x (4), u_compare_tree.winner_x (4)``
     - 5.629
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_132``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_x (6), u_compare_tree.winner_first_y (2)``
     - 5.960
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_133``
     - inferred
     - 8
     -
     - ``u_compare_tree.winner_first_y (8)``
     - 5.960
     - ``u_search_sequencer.drain_count[1][3]$_DFFE_PN0P_``
   * - ``clockgate$_134``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_score (8)``
     - 5.339
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_135``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_score (8)``
     - 5.339
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_136``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_score (8)``
     - 5.339
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_137``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_score (8)``
     - 5.593
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_138``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_score (8)``
     - 5.505
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_139``
     - inferred
     - 8
     - ``latch scan_lockup_3_2/GATE_N``
     - ``u_compare_tree.survivor_score (8)``
     - 5.504
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_140``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_y (4), u_compare_tree.survivor_z (4)``
     - 5.342
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_141``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_x (2), u_compare_tree.survivor_y (6)``
     - 5.351
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_142``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_x (8)``
     - 5.333
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_143``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_first_x (8)``
     - 5.799
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_144``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_first_x (8)``
     - 5.799
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_145``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_first_x (4), u_compare_tree.survivor_first_y (4)``
     - 5.813
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_146``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_first_y (8)``
     - 5.799
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_147``
     - inferred
     - 8
     -
     - ``u_compare_tree.survivor_first_y (8)``
     - 5.814
     - ``u_search_sequencer.drain_count[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_148``
     - inferred
     - 8
     -
     - ``u_search_walker.walk_x (8)``
     - 3.748
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_149``
     - inferred
     - 8
     -
     - ``u_search_walker.walk_x (8)``
     - 3.546
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_150``
     - inferred
     - 8
     -
     - ``u_search_walker.walk_y (8)``
     - 3.360
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_151``
     - inferred
     - 8
     -
     - ``u_search_walker.walk_y (8)``
     - 3.256
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_152``
     - inferred
     - 4
     -
     - ``u_search_walker.walk_x (4)``
     - 3.050
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``clockgate$_153``
     - inferred
     - 4
     -
     - ``u_search_walker.walk_y (4)``
     - 3.331
     - ``u_search_sequencer.state[0][2]$_DFFE_PN0P_``
   * - ``u_event_receiver.u_fifo.g_entry[0].u_entry_gate.u_cell``
     - instantiated
     - 176
     -
     - ``u_event_receiver.u_fifo.g_entry[0].storage (176)``
     - 17.790
     - ``u_event_receiver.u_fifo.g_entry[0].u_entry_gate.enable$_DFF_PN1_``
   * - ``u_event_receiver.u_fifo.g_entry[1].u_entry_gate.u_cell``
     - instantiated
     - 176
     - ``latch scan_lockup_0_0/GATE_N``
     - ``u_event_receiver.u_fifo.g_entry[1].storage (176)``
     - 17.499
     - ``u_event_receiver.u_fifo.g_entry[1].u_entry_gate.enable$_DFF_PN1_``
   * - ``u_event_receiver.u_fifo.g_entry[2].u_entry_gate.u_cell``
     - instantiated
     - 176
     - ``latch scan_lockup_1_0/GATE_N, latch scan_lockup_3_0/GATE_N``
     - ``u_event_receiver.u_fifo.g_entry[2].storage (176)``
     - 17.875
     - ``u_event_receiver.u_fifo.g_entry[2].u_entry_gate.enable$_DFF_PN1_``
   * - ``u_event_receiver.u_fifo.g_entry[3].u_entry_gate.u_cell``
     - instantiated
     - 176
     -
     - ``u_event_receiver.u_fifo.g_entry[3].storage (176)``
     - 17.738
     - ``u_event_receiver.u_fifo.g_entry[3].u_entry_gate.enable$_DFF_PN1_``
   * - ``u_gate_control.g_tile[0].u_gate.u_cell``
     - instantiated
     - 0
     - ``macro u_tile0/clk``
     -
     - 5.286
     - ``u_gate_control.g_tile[0].u_gate.enable$_DFF_PN1_``
   * - ``u_gate_control.g_tile[1].u_gate.u_cell``
     - instantiated
     - 0
     - ``macro u_tile1/clk``
     -
     - 5.600
     - ``u_gate_control.g_tile[1].u_gate.enable$_DFF_PN1_``
   * - ``u_gate_control.g_tile[2].u_gate.u_cell``
     - instantiated
     - 0
     - ``macro u_tile2/clk``
     -
     - 5.760
     - ``u_gate_control.g_tile[2].u_gate.enable$_DFF_PN1_``
   * - ``u_gate_control.g_tile[3].u_gate.u_cell``
     - instantiated
     - 0
     - ``macro u_tile3/clk``
     -
     - 5.783
     - ``u_gate_control.g_tile[3].u_gate.enable$_DFF_PN1_``
   * - ``u_gate_control.u_gate_buffer.u_cell``
     - instantiated
     - 1
     - ``65 gates``
     - ``u_event_buffer.beat_slot (1)``
     - 6.255
     - ``u_gate_control.u_gate_buffer.enable$_DFF_PN1_``
   * - ``u_gate_control.u_gate_result.u_cell``
     - instantiated
     - 8
     - ``18 gates``
     - ``u_result_path.u_fifo.fill (2), u_result_path.u_fifo.read_index (1), u_result_path.u_fifo.write_index (1), u_result_path.u_serializer.byte_index (3), u_result_path.u_serializer.sending (1)``
     - 5.904
     - ``u_gate_control.u_gate_result.enable$_DFF_PN1_``
   * - ``u_gate_control.u_gate_search.u_cell``
     - instantiated
     - 5
     - ``61 gates``
     - ``u_search_walker.advance (1), u_search_walker.column (2), u_search_walker.run_level (2)``
     - 6.443
     - ``u_gate_control.u_gate_search.enable$_DFF_PN1_``
   * - ``u_spi_registers.u_table_writer.u_data_gate.u_cell``
     - instantiated
     - 140
     - ``latch scan_lockup_2_2/GATE_N``
     - ``u_spi_registers.u_table_writer.bank (2), u_spi_registers.u_table_writer.wr_addr (10), u_spi_registers.u_table_writer.wr_data (128)``
     - 6.733
     - ``u_spi_registers.u_table_writer.u_data_gate.enable$_DFF_PN1_``
