{"comment": "Receiver mend on the spare cells: a synchronizer of two spare flops on ev_clk and the chip reset, which takes the soft reset as data, resets the frame bits and the frame state of u_event_receiver through a test-mode bypass and two buffers, in place of rst_ev_n. The frame logic's reset is then asserted two ev_clk edges after the soft reset and released two edges after it ends. In the layout both spare flops join the scan chain of u_ev_reset_sync, between its first and second stage.",
 "gates": [
  {"name": "mend_frame_first", "kind": "flop",
   "inputs": {"D": "netof:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/RESET_B", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.first_stage$_DFF_PN0_/RESET_B", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"},
   "output": {"pin": "Q", "net": "mend_frame_first_q"}},
  {"name": "mend_frame_second", "kind": "flop",
   "inputs": {"D": "net:mend_frame_first_q", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.first_stage$_DFF_PN0_/RESET_B", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"},
   "output": {"pin": "Q", "net": "mend_frame_second_q"}},
  {"name": "mend_frame_bypass", "kind": "mux2",
   "inputs": {"A0": "net:mend_frame_second_q", "A1": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/A1", "S": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/S"},
   "output": {"pin": "X", "net": "mend_frame_reset_n"}},
  {"name": "mend_frame_reset_a", "kind": "buf4",
   "inputs": {"A": "net:mend_frame_reset_n"},
   "output": {"pin": "X", "net": "mend_frame_reset_a_n"}},
  {"name": "mend_frame_reset_b", "kind": "buf2",
   "inputs": {"A": "net:mend_frame_reset_n"},
   "output": {"pin": "X", "net": "mend_frame_reset_b_n"}}
 ],
 "loads": [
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
 ],
 "scan": [
  {"gate": "mend_frame_first", "after": "\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_"},
  {"gate": "mend_frame_second", "after": "mend_frame_first"}
 ]}
