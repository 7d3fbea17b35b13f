# Truss-POS chip top, scan mode at 25 MHz

# Mode
# test_mode selects clk at the test clock muxes, bypasses the reset synchronizers and holds
# the res_clk divider in reset. scan_en stays free, so that shift and the capture paths
# between the former clock domains are both timed at 25 MHz.
set_case_analysis 1 [get_ports test_mode]

# Clock clk
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set board_edge 1.0
set_input_transition $board_edge [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
# Scan data enters on ev_data[3:0]. The other inputs, scan_en and the reset are driven by
# the tester in step with clk, so the reset's recovery and removal are timed here too.
set tester_inputs [get_ports {ev_frame ev_data[*] res_stall spi_mosi spi_cs_n rst_n scan_en}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 2.0 $tester_inputs

# Tester outputs
# Scan data leaves on res_data[3:0]. res_clk is held low by its divider's reset.
set tester_outputs [get_ports {ev_ready res_clk res_valid res_data[*] spi_miso stat_irq stat_busy}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
