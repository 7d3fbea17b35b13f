# score_tile constraints, read by the flow and by sign-off in modes func and shift

# Mode
# The flow runs with no mode set: functional period, scan_en and test_mode left free, so
# that the shift paths get hold repair at the faster clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock clk
# A speed grade's constraints set ::grade_clk_period ahead of this file.
set period 9.523
if {[info exists ::grade_clk_period]} {
    set period $::grade_clk_period
}
if {$mode eq "shift"} {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
if {$mode eq "func"} {
    # scan_en and test_mode are tied low in normal operation, so shift paths are not timed here.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # Both pins are held high while the chains shift, so only scan paths are timed at 25 MHz.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.01 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Read command
# rd_en and rd_addr go straight to the SRAM pins and arrive by 70% of the period. Their
# shortest path in the spine (register, select and the wire to the tile) is at least 1.5 ns.
set read_command [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$outside -max [expr {0.7 * $period}] $read_command
set_input_delay {*}$outside -min 1.5 $read_command

# Registered inputs
# The spine launches these from its own registers, and they are registered at the tile edge.
set registered [get_ports {rst_n bank_id[*] rd_first rd_last rd_slot wr_en wr_addr[*] wr_data[*] cnt_data[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $registered
set_input_delay {*}$outside -min 0.0 $registered

# Scan
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

# Lane result
# The outputs are registered, and the spine registers them in the next cycle.
set results [get_ports {best_valid best_slot best_score[*] best_x[*] best_y[*] best_z[*] scan_out}]
set_output_delay {*}$outside -max [expr {0.6 * $period}] $results
set_output_delay {*}$outside -min 0.0 $results
