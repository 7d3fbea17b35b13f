# Sign-off of the score_tile partition
include = "signoff/score_tile.limits.toml"
design = "designs/score_tile.json"

[files]
synth = "build/score_tile/synth/score_tile.v"
def = "build/score_tile/orfs/results/ihp-sg13g2/score_tile/base/6_final.def"
gds = "build/score_tile/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/score_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/score_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the tile's scan chain is stitched by location after global placement"

# The tile is tested where it stands, in the chip's bench, which needs the pad views.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
