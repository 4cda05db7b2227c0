include = "signoff/hfm_tile.limits.toml"
design = "designs/hfm_tile.json"

# The layout's folder: the routed base, or a metal-only ECO's output with -D layout=FOLDER (signoff/hfm_tile.eco.toml).
[vars]
layout = "build/hfm_tile"

[files]
synth = "build/hfm_tile/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfm_tile.shift.sdc"]

# Port budgets of the tile: every port is registered inside and meets a spine stage register at the tile edge,
# so each side takes half of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after placement"
