# score_tile after the depth-correction change: read after constraints/score_tile.sdc

# Read correction
# The spine registers rd_correction on the edge at which the SRAMs sample the read, and
# the tile captures it with its read register, as it does the other registered inputs.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]
set correction [get_ports {rd_correction[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $correction
set_input_delay {*}$outside -min 0.0 $correction
