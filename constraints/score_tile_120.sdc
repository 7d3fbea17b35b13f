# score_tile budgets of the 120 MHz grade: read after the tile's own constraints

# The timing-only run of the released layouts at 8.333 ns measured these arrivals after the
# tile's mean clock arrival: rd_addr at up to 71.7% of the period and at 0.23 ns at the
# earliest (fast corner), cnt_data at up to 40.9%.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Read command
set read_command [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$outside -max [expr {0.75 * $period}] $read_command
set_input_delay {*}$outside -min 0.15 $read_command

# Registered inputs
set registered [get_ports {rst_n bank_id[*] rd_first rd_last rd_slot rd_correction[*] wr_en wr_addr[*] wr_data[*] cnt_data[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $registered
set_input_delay {*}$outside -min 0.0 $registered

# Scan
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
