# Sign-off of the score_tile partition of the 120 MHz grade's low-power revision
include = ["signoff/score_tile_120_lp.limits.toml", "signoff/power_eco_$power_run.toml"]
design = "designs/score_tile_120_lp.json"

[files]
synth = "build/score_tile_120_lp/synth/score_tile.v"
def = "build/score_tile_120_lp/orfs/results/ihp-sg13g2/score_tile/base/6_final.def"
gds = "build/score_tile_120_lp/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/grade_120.sdc", "constraints/score_tile.sdc", "flow/eco/score_tile_eco.sdc",
       "constraints/score_tile_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_120.sdc", "constraints/score_tile.sdc", "flow/eco/score_tile_eco.sdc",
       "constraints/score_tile_120.sdc"]

# Port budgets, in percent of the period, against the mean clock arrival at the
# tile's registers, from the timing-only run of the released layouts at 8.333 ns
[[timing.port]]
name = ["rd_en", "rd_addr"]
input_pct = [2, 75]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = ["rst_n", "bank_id", "rd_first", "rd_last", "rd_slot", "rd_correction", "wr_en", "wr_addr", "wr_data", "cnt_data", "scan_in", "scan_en", "test_mode"]
input_pct = [0, 45]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = ["best_valid", "best_slot", "best_score", "best_x", "best_y", "best_z", "scan_out"]
output_pct = [0, 60]
load_ff = 10
against = "mean"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or clock mux for test mode to bypass, so the port only carries the mode into the constraints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the tile's scan chain is stitched by location after global placement"

# The tile's own bench, patched to drive rd_correction, with the correction case added
[[extra_bench]]
top = "score_tile_tb"
files = ["build/lp/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "build/lp/src/tb/score_tile_tb.sv"]
plusargs = ["+test=levels +cases=build/lp/src/tests/cases/tile", "+test=alternate +cases=build/lp/src/tests/cases/tile",
            "+test=blocks +cases=build/lp/src/tests/cases/tile", "+test=ties +cases=build/lp/src/tests/cases/tile",
            "+test=writes +cases=build/lp/src/tests/cases/tile", "+test=reset +cases=build/lp/src/tests/cases/tile",
            "+test=mixed +cases=build/lp/src/tests/cases/tile", "+test=mixed_bank3 +cases=build/lp/src/tests/cases/tile",
            "+test=correction +cases=build/lp/src/tests/cases/tile"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[vars]
power_run = "workload"
