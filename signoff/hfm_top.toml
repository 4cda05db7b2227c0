include = "signoff/hfm_top.limits.toml"
design = "designs/hfm_top.json"

[files]
synth = "build/hfm_top/synth.v"
def = "build/hfm_top/final.def"
gds = "build/hfm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "hfm_tile"
lef = "build/hfm_tile/hfm_tile.lef"
gds = "build/hfm_tile/final.gds"
lib = { slow = "build/hfm_tile/hfm_tile_SS.lib", typical = "build/hfm_tile/hfm_tile_TT.lib", fast = "build/hfm_tile/hfm_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains, through the tiles' chains, after placement"
