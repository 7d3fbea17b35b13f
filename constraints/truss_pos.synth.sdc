# Truss-POS chip top: read by synthesis alone, after the functional constraints

# Reset and test mode
# test_mode gets an input delay, and rst_n keeps its input delay on clk without the
# one-period exception, so that every register clear counts as timed in synthesis.
# Synthesis infers no clock gate for an enable behind a clear that is neither timed nor
# a reset input, and rst_n reaches every clear only through its pad and the reset bypass
# cells. Layout and sign-off read the functional constraints unchanged.
set_input_delay -clock clk 0.0 [get_ports test_mode]
unset_path_exceptions -setup -from [get_ports rst_n]
