# Sign-off of the Truss-POS chip top
include = ["signoff/truss_pos.limits.toml", "signoff/power_$power_run.toml"]
design = "designs/truss_pos.json"

[files]
synth = "build/truss_pos/synth/truss_pos.v"
def = "build/truss_pos/orfs/results/ihp-sg13g2/truss_pos/base/6_final.def"
gds = "build/truss_pos/final/truss_pos.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "score_tile"
lef = "build/score_tile/views/score_tile.lef"
gds = "build/score_tile/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds"
lib = { slow = "build/score_tile/views/score_tile_slow.lib", typical = "build/score_tile/views/score_tile_typ.lib", fast = "build/score_tile/views/score_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/truss_pos.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/truss_pos.shift.sdc"]

# Port budgets that the specification gives beyond the locked ones: ev_ready and
# the 10 pF load of every output in func, and the tester's budgets in shift.
[[timing.port]]
name = ["ev_ready"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

[[timing.port]]
name = ["spi_miso", "stat_irq", "stat_busy"]
modes = ["func"]
load_ff = 10000.0

[[timing.port]]
name = ["ev_frame", "ev_data*", "res_stall", "spi_mosi", "spi_cs_n", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["ev_ready", "res_clk", "res_valid", "res_data*", "spi_miso", "stat_irq", "stat_busy"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000.0

# I/O pad views at the core voltage of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The power run: "workload" for the sign-off, "idle" for the idle power ratio (-D power_run=idle)
[vars]
power_run = "workload"
