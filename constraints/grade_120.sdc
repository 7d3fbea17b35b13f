# 120 MHz grade: read ahead of each level's own constraints

# Clock clk
# The core clock runs at 120 MHz in functional mode. res_clk follows as clk divided by two,
# and scan shift, ev_clk and spi_sck keep their periods.
set ::grade_clk_period 8.333
