# Scoring tile of the 120 MHz grade's low-power revision: the grade tile's limits, with its
# sustained-workload power cut by 15% in standard cells.
kind = "block"
kit = "ihp-sg13g2"

# Planned cells of one tile are 6,000; this ceiling is twice that.
cells = 12000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# The tile's share of the 3% static IR drop.
[limits]
ir_drop_pct = 1.0

# Signals up to Metal5; supply pins on TopMetal1 for the top's grid.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# Sustained workload at 120 MHz: the grade's tile gave 13.547 mW, 4.999 mW of it in its two SRAMs
# and 8.549 mW in cells. The goal keeps the SRAMs and takes 15% off the cells.
[[goal]]
figure = "power_mw"
max = 12.26
