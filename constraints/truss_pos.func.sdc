# Truss-POS chip top, functional mode

# Mode
# scan_en and test_mode are held low in normal operation, which selects ev_clk and spi_sck
# at the test clock muxes and the reset synchronizers at the reset bypasses.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(TRUSS_POS_LAYOUT)]} {
    # The layout flow sets TRUSS_POS_LAYOUT and leaves scan_en free, so that its hold
    # repair also covers the shift paths between scan flops of one clock.
    set_case_analysis 0 [get_ports scan_en]
}

# Clock clk
# A speed grade's constraints set ::grade_clk_period ahead of this file.
set clk_period 9.523
if {[info exists ::grade_clk_period]} {
    set clk_period $::grade_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Clock res_clk
# res_clk is clk divided by two in a register on the falling edge of clk, forwarded through
# its pad. Its first rising edge is the second edge of clk, a falling one.
create_generated_clock -name res_clk -source [get_ports clk] -edges {2 4 6} [get_ports res_clk]

# Clock ev_clk
set ev_clk_period 20.0
create_clock -name ev_clk -period $ev_clk_period [get_ports ev_clk]

# Clock spi_sck
set spi_period 40.0
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

# Test clock muxes
# The case above selects ev_clk and spi_sck at the muxes, but the timer still passes clk
# through their other input. Disabling that arc keeps clk out of the event and SPI domains.
set test_clock_muxes [get_cells {*u_ev_clock_mux.u_cell *u_spi_clock_mux.u_cell}]
set_disable_timing -from A1 -to X $test_clock_muxes

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
# The pads take the board's edges, and every output drives a 10 pF trace and receiver.
set board_edge 1.0
set_input_transition $board_edge [all_inputs]
set_load 10.0 [all_outputs]

# Event link (west)
# Every port sits behind a pad, so each budget counts from its clock's edge at the package
# pin and no port delay takes a reference pin. Data and frame are captured on both edges
# of ev_clk, so each edge gets its own budget.
set event_inputs [get_ports {ev_frame ev_data[*]}]
set_input_delay -clock ev_clk -max 5.0 $event_inputs
set_input_delay -clock ev_clk -min 2.0 $event_inputs
set_input_delay -clock ev_clk -clock_fall -max 5.0 -add_delay $event_inputs
set_input_delay -clock ev_clk -clock_fall -min 2.0 -add_delay $event_inputs
set_output_delay -clock ev_clk -max 8.0 [get_ports ev_ready]
set_output_delay -clock ev_clk -min 0.0 [get_ports ev_ready]

# Result link (east)
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay -clock res_clk -max 9.5 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs

# The serializer flops run on clk, but a phase flop lets them change only at the rising edge
# of clk just after res_clk rises, 1.5 clk periods before the next rising res_clk. Setup is
# therefore counted from one clk edge earlier than the nearest one, and hold from the edge
# after the capture. The testbench asserts that res_data and res_valid change only at such
# a phase edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $result_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $result_outputs

# The port of the forwarded clock. The output delays above already count from res_clk's
# arrival at its pin, so this bound only keeps the port from being left open: each edge,
# launched at a falling edge of clk, must reach the pin within 1.5 clk periods, by the next
# edge at which the serializer may change the data. Sign-off's timer takes the port for the
# generated clock's source and times no path to it.
set_output_delay -clock clk -clock_fall -max [expr {-0.5 * $clk_period}] [get_ports res_clk]

# res_stall is asynchronous and enters through a two-flop synchronizer on clk. The bound
# keeps its wire to the first stage within one clk period.
set_input_delay -clock clk 0.0 [get_ports res_stall]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports res_stall]
set_false_path -hold -from [get_ports res_stall]

# SPI (north)
set spi_budget [expr {0.45 * $spi_period}]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max $spi_budget $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Status (north)
# stat_irq and stat_busy are levels that the host reads without a clock, so they have no
# output delay. The bound keeps each within one clk period of its launch at the flop.
set status_outputs [get_ports {stat_irq stat_busy}]
set_max_delay -ignore_clock_latency $clk_period -to $status_outputs
set_false_path -hold -to $status_outputs

# Chip reset (south)
# rst_n asserts asynchronously and is released through synchronizers in the clk and ev_clk
# domains. The SPI side of the handshakes and the SPI frame logic release on rst_n alone,
# while spi_sck is stopped. The bound keeps the reset net within one clk period of the pad.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings from ev_clk to clk
# The event FIFO's Gray write pointer and the drop toggle go through two-flop synchronizers,
# and the FIFO words are held until the synchronized pointer shows them. One clk period
# keeps the pointer bits from skewing past one capture edge and settles the words two
# edges before they are read.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ev_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks clk]

# Crossings from clk to ev_clk
# The Gray read pointer goes through a two-flop synchronizer on ev_clk, and the soft reset
# clears the write side asynchronously through the ev_clk reset synchronizer. One clk
# period, the pointer's shortest update interval, bounds both.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ev_clk]

# Crossings from spi_sck to clk
# Register and table writes cross as a toggle request through a two-flop synchronizer,
# with the data held in spi_sck registers until the acknowledge returns. One clk period
# settles the data well before the synchronized toggle takes it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Crossings from clk to spi_sck
# The acknowledge toggle goes through a two-flop synchronizer on spi_sck, and register
# read data is held on clk from the command until the frame ends. One clk period keeps
# them within the same bound as the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Test-mode hold in the layout flow
# The layout flow times the functional mode alone, in which the crossings, res_stall and
# scan_en have no hold check. In test mode the crossings become paths of one clock between
# trees that were balanced apart by up to 0.3 ns, so the flow gives every crossing a minimum
# delay of 0.6 ns, which the capture flops' negative hold times bring down to about that
# spread. The tester drives its inputs 2 ns after clk, and clk reaches the event and SPI
# domains through their test muxes about 0.8 ns later than their own clocks do, so the flow
# times those inputs against the functional clocks with 1.2 ns. Sign-off times the test mode
# itself and does not read this.
if {[info exists ::env(TRUSS_POS_LAYOUT)]} {
    foreach {from to} {ev_clk clk clk ev_clk spi_sck clk clk spi_sck} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
        set_min_delay -ignore_clock_latency 0.6 -from [get_clocks $from] -to [get_clocks $to]
    }
    unset_path_exceptions -hold -from [get_ports res_stall]
    set_input_delay -clock clk 2.0 [get_ports res_stall]
    set_input_delay -clock ev_clk -min 1.2 $event_inputs
    set_input_delay -clock ev_clk -clock_fall -min 1.2 -add_delay $event_inputs
    set_input_delay -clock clk 2.0 [get_ports scan_en]
    set_input_delay -clock ev_clk 1.2 -add_delay [get_ports scan_en]
    set_input_delay -clock spi_sck 1.2 -add_delay [get_ports scan_en]
}
