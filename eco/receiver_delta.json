{"comment": "Receiver mend on the spare cells. The event side leaves every reset from u_ev_reset_sync alone: the frame logic and drop_toggle leave reset at the edge at which rst_ev_n does. The frame bits and the frame state of u_event_receiver take, in place of rst_ev_n, rst_ev_n OR a copy of it through two spare flops on ev_clk and one on its falling edge (the spare flop nearest the frame bit of the falling edge, on its leaf of the inverted ev_clk), on the chip's event-side reset, through a test-mode bypass and two buffers. Their reset therefore asserts at the falling edge after the second or third rising ev_clk edge after a soft reset. This holds once the copy is high again, from the falling edge after the second rising ev_clk edge after rst_ev_n rose; a soft reset before then asserts it at once and can lose a drop whose ev_frame fell before it. drop_toggle takes, in place of the chip's event-side reset, rst_ev_n OR a spare flop that holds that OR high once it has risen, through a test-mode bypass, so a soft reset never reaches it. In the layout the rising-edge spare flops join the scan chain of u_ev_reset_sync, between its first and second stage, and the falling-edge one follows the frame bit of the falling edge.",
 "gates": [
  {"name": "mend_frame_first", "kind": "flop", "inputs": {"D": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/X", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/X", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"}, "output": {"pin": "Q", "net": "mend_frame_first_q"}},
  {"name": "mend_frame_second", "kind": "flop", "inputs": {"D": "net:mend_frame_first_q", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/X", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"}, "output": {"pin": "Q", "net": "mend_frame_second_q"}},
  {"name": "mend_frame_third", "kind": "flop", "inputs": {"D": "net:mend_frame_second_q", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/X", "CLK": "clock:\\u_event_receiver.fall_frame$_DFF_NN1_/CLK", "SCD": "tie:0", "SCE": "tie:0"}, "output": {"pin": "Q", "net": "mend_frame_third_q"}, "near": "\\u_event_receiver.fall_frame$_DFF_NN1_"},
  {"name": "mend_frame_nor", "kind": "nor2", "inputs": {"A": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/X", "B": "net:mend_frame_third_q"}, "output": {"pin": "Y", "net": "mend_frame_held"}},
  {"name": "mend_frame_inv", "kind": "inv1", "inputs": {"A": "net:mend_frame_held"}, "output": {"pin": "Y", "net": "mend_frame_release_n"}},
  {"name": "mend_frame_bypass", "kind": "mux2", "inputs": {"A0": "net:mend_frame_release_n", "A1": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/A1", "S": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/S"}, "output": {"pin": "X", "net": "mend_frame_reset_n"}},
  {"name": "mend_frame_reset_a", "kind": "buf4", "inputs": {"A": "net:mend_frame_reset_n"}, "output": {"pin": "X", "net": "mend_frame_reset_a_n"}},
  {"name": "mend_frame_reset_b", "kind": "buf2", "inputs": {"A": "net:mend_frame_reset_n"}, "output": {"pin": "X", "net": "mend_frame_reset_b_n"}},
  {"name": "mend_drop_released", "kind": "flop", "inputs": {"D": "net:mend_drop_release_n", "RESET_B": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/X", "CLK": "clock:\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_/CLK", "SCD": "tie:0", "SCE": "tie:0"}, "output": {"pin": "Q", "net": "mend_drop_released_q"}},
  {"name": "mend_drop_nor", "kind": "nor2", "inputs": {"A": "netof:\\u_clock_reset.u_ev_reset_sync.u_bypass/X", "B": "net:mend_drop_released_q"}, "output": {"pin": "Y", "net": "mend_drop_held"}},
  {"name": "mend_drop_inv", "kind": "inv1", "inputs": {"A": "net:mend_drop_held"}, "output": {"pin": "Y", "net": "mend_drop_release_n"}},
  {"name": "mend_drop_bypass", "kind": "mux2", "inputs": {"A0": "net:mend_drop_release_n", "A1": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/A1", "S": "netof:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/S"}, "output": {"pin": "X", "net": "mend_drop_reset_n"}}
 ],
 "loads": [
  {"pin": "\\u_event_receiver.rise_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.fall_frame$_DFF_NN1_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.first_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.second_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.previous_frame$_DFF_PN1_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.frame_active$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_a_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.frame_discard$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[0]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[1]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[2]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[3]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.byte_count[4]$_DFF_PN0_/RESET_B", "net": "net:mend_frame_reset_b_n", "was": "tree:\\u_clock_reset.u_ev_reset_sync.u_bypass/X"},
  {"pin": "\\u_event_receiver.drop_toggle$_DFFE_PN0P_/RESET_B", "net": "net:mend_drop_reset_n", "was": "tree:\\u_clock_reset.u_ev_chip_reset_sync.u_bypass/X"}
 ],
 "scan": [
  {"gate": "mend_frame_first", "after": "\\u_clock_reset.u_ev_reset_sync.first_stage$_DFF_PN0_"},
  {"gate": "mend_frame_second", "after": "mend_frame_first"},
  {"gate": "mend_drop_released", "after": "mend_frame_second"},
  {"gate": "mend_frame_third", "after": "\\u_event_receiver.fall_frame$_DFF_NN1_"}
 ]}
