include = "signoff/hfm_tile.limits.toml"
design = "designs/hfm_tile.json"

[files]
synth = "build/hfm_tile/synth.v"
def = "build/hfm_tile/final.def"
gds = "build/hfm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after placement"
