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
