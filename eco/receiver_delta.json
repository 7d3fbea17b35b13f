{"comment": "Receiver mend on the spare cells. The first stage of u_ev_reset_sync moves from the soft reset to the chip reset and samples the soft reset, and a spare flop on ev_clk behind it is the frame stage. The frame stage, through a test-mode bypass and two buffers, resets the frame bits and the frame state of u_event_receiver in place of rst_ev_n. The second stage, still cleared by the soft reset, now samples a tie high, and rst_ev_n is released from the AND of it and the frame stage, so both resets are released at the frame stage's edge.",
 "gates": [
  {"name": "mend_frame_stage", "kind": "flop",
   "inputs": {"D": "pin:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/Q", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.first_stage$_DFF_PN0_/RESET_B", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"},
   "output": {"pin": "Q", "net": "mend_frame_stage_q"}},
  {"name": "mend_write_release_n", "kind": "nand2",
   "inputs": {"A": "net:mend_frame_stage_q", "B": "pin:\\u_clock_reset.u_ev_reset_sync.second_stage$_DFF_PN0_/Q"},
   "output": {"pin": "Y", "net": "mend_write_release_n"}},
  {"name": "mend_write_release", "kind": "inv1",
   "inputs": {"A": "net:mend_write_release_n"},
   "output": {"pin": "Y", "net": "mend_write_release"}},
  {"name": "mend_frame_bypass", "kind": "mux2",
   "inputs": {"A0": "net:mend_frame_stage_q", "A1": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/A1", "S": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/S"},
   "output": {"pin": "X", "net": "mend_frame_reset_n"}},
  {"name": "mend_frame_reset_a", "kind": "buf4",
   "inputs": {"A": "net:mend_frame_reset_n"},
   "output": {"pin": "X", "net": "mend_frame_reset_a_n"}},
  {"name": "mend_frame_reset_b", "kind": "buf2",
   "inputs": {"A": "net:mend_frame_reset_n"},
   "output": {"pin": "X", "net": "mend_frame_reset_b_n"}}
 ],
 "loads": [
  {"pin": "\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/RESET_B", "net": "netof:\\u_clock_reset.u_ev_chip_reset_sync.first_stage$_DFF_PN0_/RESET_B",
   "was": "netof:\\u_clock_reset.u_ev_reset_sync.second_stage$_DFF_PN0_/RESET_B"},
  {"pin": "\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/D", "net": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/A1",
   "was": "tie:1"},
  {"pin": "\\u_clock_reset.u_ev_reset_sync.second_stage$_DFF_PN0_/D", "net": "netof:\\u_clock_reset.u_ev_chip_reset_sync.first_stage$_DFF_PN0_/D",
   "was": "pin:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/Q"},
  {"pin": "\\u_clock_reset.u_ev_reset_sync.u_bypass/A0", "net": "net:mend_write_release",
   "was": "pin:\\u_clock_reset.u_ev_reset_sync.second_stage$_DFF_PN0_/Q"},
  {"pin": "\\u_event_receiver.rise_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.fall_frame$_DFF_NN1_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.first_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.second_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.previous_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.frame_active$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_a_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.frame_discard$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[0]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[1]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[2]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[3]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[4]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n",
   "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"}
 ]}
