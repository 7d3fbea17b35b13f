# Truss-POS chip top of the 120 MHz grade's low-power revision: the grade top's limits, in the
# same package and die, with its sustained-workload power cut by 15% in standard cells.
kind = "block"
kit = "ihp-sg13g2"

# Planned own cells of the top (tiles excluded) are 8,000; this ceiling is twice that.
cells = 16000

# Setup closes at slow, hold at slow and fast.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop is 3% per rail in total: 2% at the top, 1% inside each tile.
[limits]
ir_drop_pct = 2.0

# Signals and grid on Metal1 to TopMetal1; TopMetal2 carries power only.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The chip is filled.
[decks]
density = true

# Core clock: 120 MHz in functional mode, 25 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Event link forwarded clock, 50 MHz.
[[timing.clock]]
name = "ev_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# SPI clock, 25 MHz at most.
[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Result link forwarded clock, core clock divided by two.
[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# Event input: 5 ns max and 2 ns min against ev_clk at its pin, on both edges.
[[timing.port]]
name = ["ev_data*", "ev_frame"]
modes = ["func"]
input_ns = [2.0, 5.0]
against = "pin"
both_edges = true

# Result output: 9.5 ns into 10 pF against res_clk at its pin.
[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 9.5]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["res_clk"]
modes = ["func"]
load_ff = 10000.0

# SPI: 45% of the spi_sck period each way.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 45.0]

# Sustained throughput: one event per 64 core cycles at eight channels per lane per cycle,
# 1.875 M events/s at 120 MHz.
[[goal]]
figure = "bench_event_interval_cycles"
max = 64

[[goal]]
figure = "event_rate_meps"
value = "120.0 / bench_event_interval_cycles"
min = 1.875

# The released die: a 2,970 um square, from the 2,188.8 um core at 54% utilization at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 8820900

# Sustained workload at 120 MHz, four tiles and the pads included: the grade's top gave
# 82.78 mW, 47.08 mW of it in cells over both levels. The goal takes 15% of that off.
[[goal]]
figure = "power_mw"
max = 75.72
