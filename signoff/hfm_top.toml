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

# Supply bumps: each rail on a 50 um grid, the ground grid 25 um off the supply grid in x and y, and only bumps whose
# 16 um pads lie on the die. Each bump feeds the M9 strap of its rail that runs under it.
[power]
sources.VDD = [
  ["M9", 26.6, 25.0], ["M9", 76.6, 25.0], ["M9", 126.6, 25.0], ["M9", 176.6, 25.0], ["M9", 226.6, 25.0],
  ["M9", 276.6, 25.0], ["M9", 326.6, 25.0], ["M9", 376.6, 25.0], ["M9", 426.6, 25.0], ["M9", 476.6, 25.0],
  ["M9", 526.6, 25.0], ["M9", 576.6, 25.0], ["M9", 626.6, 25.0], ["M9", 676.6, 25.0], ["M9", 726.6, 25.0],
  ["M9", 776.6, 25.0], ["M9", 826.6, 25.0], ["M9", 876.6, 25.0], ["M9", 926.6, 25.0], ["M9", 976.6, 25.0],
  ["M9", 1026.6, 25.0], ["M9", 26.6, 75.0], ["M9", 76.6, 75.0], ["M9", 126.6, 75.0], ["M9", 176.6, 75.0],
  ["M9", 226.6, 75.0], ["M9", 276.6, 75.0], ["M9", 326.6, 75.0], ["M9", 376.6, 75.0], ["M9", 426.6, 75.0],
  ["M9", 476.6, 75.0], ["M9", 526.6, 75.0], ["M9", 576.6, 75.0], ["M9", 626.6, 75.0], ["M9", 676.6, 75.0],
  ["M9", 726.6, 75.0], ["M9", 776.6, 75.0], ["M9", 826.6, 75.0], ["M9", 876.6, 75.0], ["M9", 926.6, 75.0],
  ["M9", 976.6, 75.0], ["M9", 1026.6, 75.0], ["M9", 26.6, 125.0], ["M9", 76.6, 125.0], ["M9", 126.6, 125.0],
  ["M9", 176.6, 125.0], ["M9", 226.6, 125.0], ["M9", 276.6, 125.0], ["M9", 326.6, 125.0], ["M9", 376.6, 125.0],
  ["M9", 426.6, 125.0], ["M9", 476.6, 125.0], ["M9", 526.6, 125.0], ["M9", 576.6, 125.0], ["M9", 626.6, 125.0],
  ["M9", 676.6, 125.0], ["M9", 726.6, 125.0], ["M9", 776.6, 125.0], ["M9", 826.6, 125.0], ["M9", 876.6, 125.0],
  ["M9", 926.6, 125.0], ["M9", 976.6, 125.0], ["M9", 1026.6, 125.0], ["M9", 26.6, 175.0], ["M9", 76.6, 175.0],
  ["M9", 126.6, 175.0], ["M9", 176.6, 175.0], ["M9", 226.6, 175.0], ["M9", 276.6, 175.0], ["M9", 326.6, 175.0],
  ["M9", 376.6, 175.0], ["M9", 426.6, 175.0], ["M9", 476.6, 175.0], ["M9", 526.6, 175.0], ["M9", 576.6, 175.0],
  ["M9", 626.6, 175.0], ["M9", 676.6, 175.0], ["M9", 726.6, 175.0], ["M9", 776.6, 175.0], ["M9", 826.6, 175.0],
  ["M9", 876.6, 175.0], ["M9", 926.6, 175.0], ["M9", 976.6, 175.0], ["M9", 1026.6, 175.0], ["M9", 26.6, 225.0],
  ["M9", 76.6, 225.0], ["M9", 126.6, 225.0], ["M9", 176.6, 225.0], ["M9", 226.6, 225.0], ["M9", 276.6, 225.0],
  ["M9", 326.6, 225.0], ["M9", 376.6, 225.0], ["M9", 426.6, 225.0], ["M9", 476.6, 225.0], ["M9", 526.6, 225.0],
  ["M9", 576.6, 225.0], ["M9", 626.6, 225.0], ["M9", 676.6, 225.0], ["M9", 726.6, 225.0], ["M9", 776.6, 225.0],
  ["M9", 826.6, 225.0], ["M9", 876.6, 225.0], ["M9", 926.6, 225.0], ["M9", 976.6, 225.0], ["M9", 1026.6, 225.0],
]
sources.VSS = [
  ["M9", 48.4, 50.0], ["M9", 98.4, 50.0], ["M9", 148.4, 50.0], ["M9", 198.4, 50.0], ["M9", 248.4, 50.0],
  ["M9", 298.4, 50.0], ["M9", 348.4, 50.0], ["M9", 398.4, 50.0], ["M9", 448.4, 50.0], ["M9", 498.4, 50.0],
  ["M9", 548.4, 50.0], ["M9", 598.4, 50.0], ["M9", 648.4, 50.0], ["M9", 698.4, 50.0], ["M9", 748.4, 50.0],
  ["M9", 798.4, 50.0], ["M9", 848.4, 50.0], ["M9", 898.4, 50.0], ["M9", 948.4, 50.0], ["M9", 998.4, 50.0],
  ["M9", 48.4, 100.0], ["M9", 98.4, 100.0], ["M9", 148.4, 100.0], ["M9", 198.4, 100.0], ["M9", 248.4, 100.0],
  ["M9", 298.4, 100.0], ["M9", 348.4, 100.0], ["M9", 398.4, 100.0], ["M9", 448.4, 100.0], ["M9", 498.4, 100.0],
  ["M9", 548.4, 100.0], ["M9", 598.4, 100.0], ["M9", 648.4, 100.0], ["M9", 698.4, 100.0], ["M9", 748.4, 100.0],
  ["M9", 798.4, 100.0], ["M9", 848.4, 100.0], ["M9", 898.4, 100.0], ["M9", 948.4, 100.0], ["M9", 998.4, 100.0],
  ["M9", 48.4, 150.0], ["M9", 98.4, 150.0], ["M9", 148.4, 150.0], ["M9", 198.4, 150.0], ["M9", 248.4, 150.0],
  ["M9", 298.4, 150.0], ["M9", 348.4, 150.0], ["M9", 398.4, 150.0], ["M9", 448.4, 150.0], ["M9", 498.4, 150.0],
  ["M9", 548.4, 150.0], ["M9", 598.4, 150.0], ["M9", 648.4, 150.0], ["M9", 698.4, 150.0], ["M9", 748.4, 150.0],
  ["M9", 798.4, 150.0], ["M9", 848.4, 150.0], ["M9", 898.4, 150.0], ["M9", 948.4, 150.0], ["M9", 998.4, 150.0],
  ["M9", 48.4, 200.0], ["M9", 98.4, 200.0], ["M9", 148.4, 200.0], ["M9", 198.4, 200.0], ["M9", 248.4, 200.0],
  ["M9", 298.4, 200.0], ["M9", 348.4, 200.0], ["M9", 398.4, 200.0], ["M9", 448.4, 200.0], ["M9", 498.4, 200.0],
  ["M9", 548.4, 200.0], ["M9", 598.4, 200.0], ["M9", 648.4, 200.0], ["M9", 698.4, 200.0], ["M9", 748.4, 200.0],
  ["M9", 798.4, 200.0], ["M9", 848.4, 200.0], ["M9", 898.4, 200.0], ["M9", 948.4, 200.0], ["M9", 998.4, 200.0],
  ["M9", 48.4, 250.0], ["M9", 98.4, 250.0], ["M9", 148.4, 250.0], ["M9", 198.4, 250.0], ["M9", 248.4, 250.0],
  ["M9", 298.4, 250.0], ["M9", 348.4, 250.0], ["M9", 398.4, 250.0], ["M9", 448.4, 250.0], ["M9", 498.4, 250.0],
  ["M9", 548.4, 250.0], ["M9", 598.4, 250.0], ["M9", 648.4, 250.0], ["M9", 698.4, 250.0], ["M9", 748.4, 250.0],
  ["M9", 798.4, 250.0], ["M9", 848.4, 250.0], ["M9", 898.4, 250.0], ["M9", 948.4, 250.0], ["M9", 998.4, 250.0],
]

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the scan inputs of the tiles' first flip-flops, which scan_en held low never selects in the functional mode, so their setup is timed in the shift mode alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains, through the tiles' chains, after placement"
