include = "signoff/hfm_top.limits.toml"
design = "designs/hfm_top.json"

# The layout's folder: the routed base, or a metal-only ECO's output with -D layout=FOLDER (signoff/hfm_top.eco.toml).
[vars]
layout = "build/hfm_top"

[files]
synth = "build/hfm_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfm_top.shift.sdc"]

# Supply bumps: each rail on a 50 um grid, the ground grid 25 um off the supply grid in x and y, and only bumps whose
# 16 um pads lie on the die. A pad meets the M9 strap of its rail that runs under it over 16 um, so each bump feeds
# that strap at five points along it, one line of the list a bump.
[power]
sources.VDD = [
  ["M9", 26.6, 17.8], ["M9", 26.6, 21.4], ["M9", 26.6, 25.0], ["M9", 26.6, 28.6], ["M9", 26.6, 32.2],
  ["M9", 76.6, 17.8], ["M9", 76.6, 21.4], ["M9", 76.6, 25.0], ["M9", 76.6, 28.6], ["M9", 76.6, 32.2],
  ["M9", 126.6, 17.8], ["M9", 126.6, 21.4], ["M9", 126.6, 25.0], ["M9", 126.6, 28.6], ["M9", 126.6, 32.2],
  ["M9", 176.6, 17.8], ["M9", 176.6, 21.4], ["M9", 176.6, 25.0], ["M9", 176.6, 28.6], ["M9", 176.6, 32.2],
  ["M9", 226.6, 17.8], ["M9", 226.6, 21.4], ["M9", 226.6, 25.0], ["M9", 226.6, 28.6], ["M9", 226.6, 32.2],
  ["M9", 276.6, 17.8], ["M9", 276.6, 21.4], ["M9", 276.6, 25.0], ["M9", 276.6, 28.6], ["M9", 276.6, 32.2],
  ["M9", 326.6, 17.8], ["M9", 326.6, 21.4], ["M9", 326.6, 25.0], ["M9", 326.6, 28.6], ["M9", 326.6, 32.2],
  ["M9", 376.6, 17.8], ["M9", 376.6, 21.4], ["M9", 376.6, 25.0], ["M9", 376.6, 28.6], ["M9", 376.6, 32.2],
  ["M9", 426.6, 17.8], ["M9", 426.6, 21.4], ["M9", 426.6, 25.0], ["M9", 426.6, 28.6], ["M9", 426.6, 32.2],
  ["M9", 476.6, 17.8], ["M9", 476.6, 21.4], ["M9", 476.6, 25.0], ["M9", 476.6, 28.6], ["M9", 476.6, 32.2],
  ["M9", 526.6, 17.8], ["M9", 526.6, 21.4], ["M9", 526.6, 25.0], ["M9", 526.6, 28.6], ["M9", 526.6, 32.2],
  ["M9", 576.6, 17.8], ["M9", 576.6, 21.4], ["M9", 576.6, 25.0], ["M9", 576.6, 28.6], ["M9", 576.6, 32.2],
  ["M9", 626.6, 17.8], ["M9", 626.6, 21.4], ["M9", 626.6, 25.0], ["M9", 626.6, 28.6], ["M9", 626.6, 32.2],
  ["M9", 676.6, 17.8], ["M9", 676.6, 21.4], ["M9", 676.6, 25.0], ["M9", 676.6, 28.6], ["M9", 676.6, 32.2],
  ["M9", 726.6, 17.8], ["M9", 726.6, 21.4], ["M9", 726.6, 25.0], ["M9", 726.6, 28.6], ["M9", 726.6, 32.2],
  ["M9", 776.6, 17.8], ["M9", 776.6, 21.4], ["M9", 776.6, 25.0], ["M9", 776.6, 28.6], ["M9", 776.6, 32.2],
  ["M9", 826.6, 17.8], ["M9", 826.6, 21.4], ["M9", 826.6, 25.0], ["M9", 826.6, 28.6], ["M9", 826.6, 32.2],
  ["M9", 876.6, 17.8], ["M9", 876.6, 21.4], ["M9", 876.6, 25.0], ["M9", 876.6, 28.6], ["M9", 876.6, 32.2],
  ["M9", 926.6, 17.8], ["M9", 926.6, 21.4], ["M9", 926.6, 25.0], ["M9", 926.6, 28.6], ["M9", 926.6, 32.2],
  ["M9", 976.6, 17.8], ["M9", 976.6, 21.4], ["M9", 976.6, 25.0], ["M9", 976.6, 28.6], ["M9", 976.6, 32.2],
  ["M9", 1026.6, 17.8], ["M9", 1026.6, 21.4], ["M9", 1026.6, 25.0], ["M9", 1026.6, 28.6], ["M9", 1026.6, 32.2],
  ["M9", 26.6, 67.8], ["M9", 26.6, 71.4], ["M9", 26.6, 75.0], ["M9", 26.6, 78.6], ["M9", 26.6, 82.2],
  ["M9", 76.6, 67.8], ["M9", 76.6, 71.4], ["M9", 76.6, 75.0], ["M9", 76.6, 78.6], ["M9", 76.6, 82.2],
  ["M9", 126.6, 67.8], ["M9", 126.6, 71.4], ["M9", 126.6, 75.0], ["M9", 126.6, 78.6], ["M9", 126.6, 82.2],
  ["M9", 176.6, 67.8], ["M9", 176.6, 71.4], ["M9", 176.6, 75.0], ["M9", 176.6, 78.6], ["M9", 176.6, 82.2],
  ["M9", 226.6, 67.8], ["M9", 226.6, 71.4], ["M9", 226.6, 75.0], ["M9", 226.6, 78.6], ["M9", 226.6, 82.2],
  ["M9", 276.6, 67.8], ["M9", 276.6, 71.4], ["M9", 276.6, 75.0], ["M9", 276.6, 78.6], ["M9", 276.6, 82.2],
  ["M9", 326.6, 67.8], ["M9", 326.6, 71.4], ["M9", 326.6, 75.0], ["M9", 326.6, 78.6], ["M9", 326.6, 82.2],
  ["M9", 376.6, 67.8], ["M9", 376.6, 71.4], ["M9", 376.6, 75.0], ["M9", 376.6, 78.6], ["M9", 376.6, 82.2],
  ["M9", 426.6, 67.8], ["M9", 426.6, 71.4], ["M9", 426.6, 75.0], ["M9", 426.6, 78.6], ["M9", 426.6, 82.2],
  ["M9", 476.6, 67.8], ["M9", 476.6, 71.4], ["M9", 476.6, 75.0], ["M9", 476.6, 78.6], ["M9", 476.6, 82.2],
  ["M9", 526.6, 67.8], ["M9", 526.6, 71.4], ["M9", 526.6, 75.0], ["M9", 526.6, 78.6], ["M9", 526.6, 82.2],
  ["M9", 576.6, 67.8], ["M9", 576.6, 71.4], ["M9", 576.6, 75.0], ["M9", 576.6, 78.6], ["M9", 576.6, 82.2],
  ["M9", 626.6, 67.8], ["M9", 626.6, 71.4], ["M9", 626.6, 75.0], ["M9", 626.6, 78.6], ["M9", 626.6, 82.2],
  ["M9", 676.6, 67.8], ["M9", 676.6, 71.4], ["M9", 676.6, 75.0], ["M9", 676.6, 78.6], ["M9", 676.6, 82.2],
  ["M9", 726.6, 67.8], ["M9", 726.6, 71.4], ["M9", 726.6, 75.0], ["M9", 726.6, 78.6], ["M9", 726.6, 82.2],
  ["M9", 776.6, 67.8], ["M9", 776.6, 71.4], ["M9", 776.6, 75.0], ["M9", 776.6, 78.6], ["M9", 776.6, 82.2],
  ["M9", 826.6, 67.8], ["M9", 826.6, 71.4], ["M9", 826.6, 75.0], ["M9", 826.6, 78.6], ["M9", 826.6, 82.2],
  ["M9", 876.6, 67.8], ["M9", 876.6, 71.4], ["M9", 876.6, 75.0], ["M9", 876.6, 78.6], ["M9", 876.6, 82.2],
  ["M9", 926.6, 67.8], ["M9", 926.6, 71.4], ["M9", 926.6, 75.0], ["M9", 926.6, 78.6], ["M9", 926.6, 82.2],
  ["M9", 976.6, 67.8], ["M9", 976.6, 71.4], ["M9", 976.6, 75.0], ["M9", 976.6, 78.6], ["M9", 976.6, 82.2],
  ["M9", 1026.6, 67.8], ["M9", 1026.6, 71.4], ["M9", 1026.6, 75.0], ["M9", 1026.6, 78.6], ["M9", 1026.6, 82.2],
  ["M9", 26.6, 117.8], ["M9", 26.6, 121.4], ["M9", 26.6, 125.0], ["M9", 26.6, 128.6], ["M9", 26.6, 132.2],
  ["M9", 76.6, 117.8], ["M9", 76.6, 121.4], ["M9", 76.6, 125.0], ["M9", 76.6, 128.6], ["M9", 76.6, 132.2],
  ["M9", 126.6, 117.8], ["M9", 126.6, 121.4], ["M9", 126.6, 125.0], ["M9", 126.6, 128.6], ["M9", 126.6, 132.2],
  ["M9", 176.6, 117.8], ["M9", 176.6, 121.4], ["M9", 176.6, 125.0], ["M9", 176.6, 128.6], ["M9", 176.6, 132.2],
  ["M9", 226.6, 117.8], ["M9", 226.6, 121.4], ["M9", 226.6, 125.0], ["M9", 226.6, 128.6], ["M9", 226.6, 132.2],
  ["M9", 276.6, 117.8], ["M9", 276.6, 121.4], ["M9", 276.6, 125.0], ["M9", 276.6, 128.6], ["M9", 276.6, 132.2],
  ["M9", 326.6, 117.8], ["M9", 326.6, 121.4], ["M9", 326.6, 125.0], ["M9", 326.6, 128.6], ["M9", 326.6, 132.2],
  ["M9", 376.6, 117.8], ["M9", 376.6, 121.4], ["M9", 376.6, 125.0], ["M9", 376.6, 128.6], ["M9", 376.6, 132.2],
  ["M9", 426.6, 117.8], ["M9", 426.6, 121.4], ["M9", 426.6, 125.0], ["M9", 426.6, 128.6], ["M9", 426.6, 132.2],
  ["M9", 476.6, 117.8], ["M9", 476.6, 121.4], ["M9", 476.6, 125.0], ["M9", 476.6, 128.6], ["M9", 476.6, 132.2],
  ["M9", 526.6, 117.8], ["M9", 526.6, 121.4], ["M9", 526.6, 125.0], ["M9", 526.6, 128.6], ["M9", 526.6, 132.2],
  ["M9", 576.6, 117.8], ["M9", 576.6, 121.4], ["M9", 576.6, 125.0], ["M9", 576.6, 128.6], ["M9", 576.6, 132.2],
  ["M9", 626.6, 117.8], ["M9", 626.6, 121.4], ["M9", 626.6, 125.0], ["M9", 626.6, 128.6], ["M9", 626.6, 132.2],
  ["M9", 676.6, 117.8], ["M9", 676.6, 121.4], ["M9", 676.6, 125.0], ["M9", 676.6, 128.6], ["M9", 676.6, 132.2],
  ["M9", 726.6, 117.8], ["M9", 726.6, 121.4], ["M9", 726.6, 125.0], ["M9", 726.6, 128.6], ["M9", 726.6, 132.2],
  ["M9", 776.6, 117.8], ["M9", 776.6, 121.4], ["M9", 776.6, 125.0], ["M9", 776.6, 128.6], ["M9", 776.6, 132.2],
  ["M9", 826.6, 117.8], ["M9", 826.6, 121.4], ["M9", 826.6, 125.0], ["M9", 826.6, 128.6], ["M9", 826.6, 132.2],
  ["M9", 876.6, 117.8], ["M9", 876.6, 121.4], ["M9", 876.6, 125.0], ["M9", 876.6, 128.6], ["M9", 876.6, 132.2],
  ["M9", 926.6, 117.8], ["M9", 926.6, 121.4], ["M9", 926.6, 125.0], ["M9", 926.6, 128.6], ["M9", 926.6, 132.2],
  ["M9", 976.6, 117.8], ["M9", 976.6, 121.4], ["M9", 976.6, 125.0], ["M9", 976.6, 128.6], ["M9", 976.6, 132.2],
  ["M9", 1026.6, 117.8], ["M9", 1026.6, 121.4], ["M9", 1026.6, 125.0], ["M9", 1026.6, 128.6], ["M9", 1026.6, 132.2],
  ["M9", 26.6, 167.8], ["M9", 26.6, 171.4], ["M9", 26.6, 175.0], ["M9", 26.6, 178.6], ["M9", 26.6, 182.2],
  ["M9", 76.6, 167.8], ["M9", 76.6, 171.4], ["M9", 76.6, 175.0], ["M9", 76.6, 178.6], ["M9", 76.6, 182.2],
  ["M9", 126.6, 167.8], ["M9", 126.6, 171.4], ["M9", 126.6, 175.0], ["M9", 126.6, 178.6], ["M9", 126.6, 182.2],
  ["M9", 176.6, 167.8], ["M9", 176.6, 171.4], ["M9", 176.6, 175.0], ["M9", 176.6, 178.6], ["M9", 176.6, 182.2],
  ["M9", 226.6, 167.8], ["M9", 226.6, 171.4], ["M9", 226.6, 175.0], ["M9", 226.6, 178.6], ["M9", 226.6, 182.2],
  ["M9", 276.6, 167.8], ["M9", 276.6, 171.4], ["M9", 276.6, 175.0], ["M9", 276.6, 178.6], ["M9", 276.6, 182.2],
  ["M9", 326.6, 167.8], ["M9", 326.6, 171.4], ["M9", 326.6, 175.0], ["M9", 326.6, 178.6], ["M9", 326.6, 182.2],
  ["M9", 376.6, 167.8], ["M9", 376.6, 171.4], ["M9", 376.6, 175.0], ["M9", 376.6, 178.6], ["M9", 376.6, 182.2],
  ["M9", 426.6, 167.8], ["M9", 426.6, 171.4], ["M9", 426.6, 175.0], ["M9", 426.6, 178.6], ["M9", 426.6, 182.2],
  ["M9", 476.6, 167.8], ["M9", 476.6, 171.4], ["M9", 476.6, 175.0], ["M9", 476.6, 178.6], ["M9", 476.6, 182.2],
  ["M9", 526.6, 167.8], ["M9", 526.6, 171.4], ["M9", 526.6, 175.0], ["M9", 526.6, 178.6], ["M9", 526.6, 182.2],
  ["M9", 576.6, 167.8], ["M9", 576.6, 171.4], ["M9", 576.6, 175.0], ["M9", 576.6, 178.6], ["M9", 576.6, 182.2],
  ["M9", 626.6, 167.8], ["M9", 626.6, 171.4], ["M9", 626.6, 175.0], ["M9", 626.6, 178.6], ["M9", 626.6, 182.2],
  ["M9", 676.6, 167.8], ["M9", 676.6, 171.4], ["M9", 676.6, 175.0], ["M9", 676.6, 178.6], ["M9", 676.6, 182.2],
  ["M9", 726.6, 167.8], ["M9", 726.6, 171.4], ["M9", 726.6, 175.0], ["M9", 726.6, 178.6], ["M9", 726.6, 182.2],
  ["M9", 776.6, 167.8], ["M9", 776.6, 171.4], ["M9", 776.6, 175.0], ["M9", 776.6, 178.6], ["M9", 776.6, 182.2],
  ["M9", 826.6, 167.8], ["M9", 826.6, 171.4], ["M9", 826.6, 175.0], ["M9", 826.6, 178.6], ["M9", 826.6, 182.2],
  ["M9", 876.6, 167.8], ["M9", 876.6, 171.4], ["M9", 876.6, 175.0], ["M9", 876.6, 178.6], ["M9", 876.6, 182.2],
  ["M9", 926.6, 167.8], ["M9", 926.6, 171.4], ["M9", 926.6, 175.0], ["M9", 926.6, 178.6], ["M9", 926.6, 182.2],
  ["M9", 976.6, 167.8], ["M9", 976.6, 171.4], ["M9", 976.6, 175.0], ["M9", 976.6, 178.6], ["M9", 976.6, 182.2],
  ["M9", 1026.6, 167.8], ["M9", 1026.6, 171.4], ["M9", 1026.6, 175.0], ["M9", 1026.6, 178.6], ["M9", 1026.6, 182.2],
  ["M9", 26.6, 217.8], ["M9", 26.6, 221.4], ["M9", 26.6, 225.0], ["M9", 26.6, 228.6], ["M9", 26.6, 232.2],
  ["M9", 76.6, 217.8], ["M9", 76.6, 221.4], ["M9", 76.6, 225.0], ["M9", 76.6, 228.6], ["M9", 76.6, 232.2],
  ["M9", 126.6, 217.8], ["M9", 126.6, 221.4], ["M9", 126.6, 225.0], ["M9", 126.6, 228.6], ["M9", 126.6, 232.2],
  ["M9", 176.6, 217.8], ["M9", 176.6, 221.4], ["M9", 176.6, 225.0], ["M9", 176.6, 228.6], ["M9", 176.6, 232.2],
  ["M9", 226.6, 217.8], ["M9", 226.6, 221.4], ["M9", 226.6, 225.0], ["M9", 226.6, 228.6], ["M9", 226.6, 232.2],
  ["M9", 276.6, 217.8], ["M9", 276.6, 221.4], ["M9", 276.6, 225.0], ["M9", 276.6, 228.6], ["M9", 276.6, 232.2],
  ["M9", 326.6, 217.8], ["M9", 326.6, 221.4], ["M9", 326.6, 225.0], ["M9", 326.6, 228.6], ["M9", 326.6, 232.2],
  ["M9", 376.6, 217.8], ["M9", 376.6, 221.4], ["M9", 376.6, 225.0], ["M9", 376.6, 228.6], ["M9", 376.6, 232.2],
  ["M9", 426.6, 217.8], ["M9", 426.6, 221.4], ["M9", 426.6, 225.0], ["M9", 426.6, 228.6], ["M9", 426.6, 232.2],
  ["M9", 476.6, 217.8], ["M9", 476.6, 221.4], ["M9", 476.6, 225.0], ["M9", 476.6, 228.6], ["M9", 476.6, 232.2],
  ["M9", 526.6, 217.8], ["M9", 526.6, 221.4], ["M9", 526.6, 225.0], ["M9", 526.6, 228.6], ["M9", 526.6, 232.2],
  ["M9", 576.6, 217.8], ["M9", 576.6, 221.4], ["M9", 576.6, 225.0], ["M9", 576.6, 228.6], ["M9", 576.6, 232.2],
  ["M9", 626.6, 217.8], ["M9", 626.6, 221.4], ["M9", 626.6, 225.0], ["M9", 626.6, 228.6], ["M9", 626.6, 232.2],
  ["M9", 676.6, 217.8], ["M9", 676.6, 221.4], ["M9", 676.6, 225.0], ["M9", 676.6, 228.6], ["M9", 676.6, 232.2],
  ["M9", 726.6, 217.8], ["M9", 726.6, 221.4], ["M9", 726.6, 225.0], ["M9", 726.6, 228.6], ["M9", 726.6, 232.2],
  ["M9", 776.6, 217.8], ["M9", 776.6, 221.4], ["M9", 776.6, 225.0], ["M9", 776.6, 228.6], ["M9", 776.6, 232.2],
  ["M9", 826.6, 217.8], ["M9", 826.6, 221.4], ["M9", 826.6, 225.0], ["M9", 826.6, 228.6], ["M9", 826.6, 232.2],
  ["M9", 876.6, 217.8], ["M9", 876.6, 221.4], ["M9", 876.6, 225.0], ["M9", 876.6, 228.6], ["M9", 876.6, 232.2],
  ["M9", 926.6, 217.8], ["M9", 926.6, 221.4], ["M9", 926.6, 225.0], ["M9", 926.6, 228.6], ["M9", 926.6, 232.2],
  ["M9", 976.6, 217.8], ["M9", 976.6, 221.4], ["M9", 976.6, 225.0], ["M9", 976.6, 228.6], ["M9", 976.6, 232.2],
  ["M9", 1026.6, 217.8], ["M9", 1026.6, 221.4], ["M9", 1026.6, 225.0], ["M9", 1026.6, 228.6], ["M9", 1026.6, 232.2],
]
sources.VSS = [
  ["M9", 48.4, 42.8], ["M9", 48.4, 46.4], ["M9", 48.4, 50.0], ["M9", 48.4, 53.6], ["M9", 48.4, 57.2],
  ["M9", 98.4, 42.8], ["M9", 98.4, 46.4], ["M9", 98.4, 50.0], ["M9", 98.4, 53.6], ["M9", 98.4, 57.2],
  ["M9", 148.4, 42.8], ["M9", 148.4, 46.4], ["M9", 148.4, 50.0], ["M9", 148.4, 53.6], ["M9", 148.4, 57.2],
  ["M9", 198.4, 42.8], ["M9", 198.4, 46.4], ["M9", 198.4, 50.0], ["M9", 198.4, 53.6], ["M9", 198.4, 57.2],
  ["M9", 248.4, 42.8], ["M9", 248.4, 46.4], ["M9", 248.4, 50.0], ["M9", 248.4, 53.6], ["M9", 248.4, 57.2],
  ["M9", 298.4, 42.8], ["M9", 298.4, 46.4], ["M9", 298.4, 50.0], ["M9", 298.4, 53.6], ["M9", 298.4, 57.2],
  ["M9", 348.4, 42.8], ["M9", 348.4, 46.4], ["M9", 348.4, 50.0], ["M9", 348.4, 53.6], ["M9", 348.4, 57.2],
  ["M9", 398.4, 42.8], ["M9", 398.4, 46.4], ["M9", 398.4, 50.0], ["M9", 398.4, 53.6], ["M9", 398.4, 57.2],
  ["M9", 448.4, 42.8], ["M9", 448.4, 46.4], ["M9", 448.4, 50.0], ["M9", 448.4, 53.6], ["M9", 448.4, 57.2],
  ["M9", 498.4, 42.8], ["M9", 498.4, 46.4], ["M9", 498.4, 50.0], ["M9", 498.4, 53.6], ["M9", 498.4, 57.2],
  ["M9", 548.4, 42.8], ["M9", 548.4, 46.4], ["M9", 548.4, 50.0], ["M9", 548.4, 53.6], ["M9", 548.4, 57.2],
  ["M9", 598.4, 42.8], ["M9", 598.4, 46.4], ["M9", 598.4, 50.0], ["M9", 598.4, 53.6], ["M9", 598.4, 57.2],
  ["M9", 648.4, 42.8], ["M9", 648.4, 46.4], ["M9", 648.4, 50.0], ["M9", 648.4, 53.6], ["M9", 648.4, 57.2],
  ["M9", 698.4, 42.8], ["M9", 698.4, 46.4], ["M9", 698.4, 50.0], ["M9", 698.4, 53.6], ["M9", 698.4, 57.2],
  ["M9", 748.4, 42.8], ["M9", 748.4, 46.4], ["M9", 748.4, 50.0], ["M9", 748.4, 53.6], ["M9", 748.4, 57.2],
  ["M9", 798.4, 42.8], ["M9", 798.4, 46.4], ["M9", 798.4, 50.0], ["M9", 798.4, 53.6], ["M9", 798.4, 57.2],
  ["M9", 848.4, 42.8], ["M9", 848.4, 46.4], ["M9", 848.4, 50.0], ["M9", 848.4, 53.6], ["M9", 848.4, 57.2],
  ["M9", 898.4, 42.8], ["M9", 898.4, 46.4], ["M9", 898.4, 50.0], ["M9", 898.4, 53.6], ["M9", 898.4, 57.2],
  ["M9", 948.4, 42.8], ["M9", 948.4, 46.4], ["M9", 948.4, 50.0], ["M9", 948.4, 53.6], ["M9", 948.4, 57.2],
  ["M9", 998.4, 42.8], ["M9", 998.4, 46.4], ["M9", 998.4, 50.0], ["M9", 998.4, 53.6], ["M9", 998.4, 57.2],
  ["M9", 48.4, 92.8], ["M9", 48.4, 96.4], ["M9", 48.4, 100.0], ["M9", 48.4, 103.6], ["M9", 48.4, 107.2],
  ["M9", 98.4, 92.8], ["M9", 98.4, 96.4], ["M9", 98.4, 100.0], ["M9", 98.4, 103.6], ["M9", 98.4, 107.2],
  ["M9", 148.4, 92.8], ["M9", 148.4, 96.4], ["M9", 148.4, 100.0], ["M9", 148.4, 103.6], ["M9", 148.4, 107.2],
  ["M9", 198.4, 92.8], ["M9", 198.4, 96.4], ["M9", 198.4, 100.0], ["M9", 198.4, 103.6], ["M9", 198.4, 107.2],
  ["M9", 248.4, 92.8], ["M9", 248.4, 96.4], ["M9", 248.4, 100.0], ["M9", 248.4, 103.6], ["M9", 248.4, 107.2],
  ["M9", 298.4, 92.8], ["M9", 298.4, 96.4], ["M9", 298.4, 100.0], ["M9", 298.4, 103.6], ["M9", 298.4, 107.2],
  ["M9", 348.4, 92.8], ["M9", 348.4, 96.4], ["M9", 348.4, 100.0], ["M9", 348.4, 103.6], ["M9", 348.4, 107.2],
  ["M9", 398.4, 92.8], ["M9", 398.4, 96.4], ["M9", 398.4, 100.0], ["M9", 398.4, 103.6], ["M9", 398.4, 107.2],
  ["M9", 448.4, 92.8], ["M9", 448.4, 96.4], ["M9", 448.4, 100.0], ["M9", 448.4, 103.6], ["M9", 448.4, 107.2],
  ["M9", 498.4, 92.8], ["M9", 498.4, 96.4], ["M9", 498.4, 100.0], ["M9", 498.4, 103.6], ["M9", 498.4, 107.2],
  ["M9", 548.4, 92.8], ["M9", 548.4, 96.4], ["M9", 548.4, 100.0], ["M9", 548.4, 103.6], ["M9", 548.4, 107.2],
  ["M9", 598.4, 92.8], ["M9", 598.4, 96.4], ["M9", 598.4, 100.0], ["M9", 598.4, 103.6], ["M9", 598.4, 107.2],
  ["M9", 648.4, 92.8], ["M9", 648.4, 96.4], ["M9", 648.4, 100.0], ["M9", 648.4, 103.6], ["M9", 648.4, 107.2],
  ["M9", 698.4, 92.8], ["M9", 698.4, 96.4], ["M9", 698.4, 100.0], ["M9", 698.4, 103.6], ["M9", 698.4, 107.2],
  ["M9", 748.4, 92.8], ["M9", 748.4, 96.4], ["M9", 748.4, 100.0], ["M9", 748.4, 103.6], ["M9", 748.4, 107.2],
  ["M9", 798.4, 92.8], ["M9", 798.4, 96.4], ["M9", 798.4, 100.0], ["M9", 798.4, 103.6], ["M9", 798.4, 107.2],
  ["M9", 848.4, 92.8], ["M9", 848.4, 96.4], ["M9", 848.4, 100.0], ["M9", 848.4, 103.6], ["M9", 848.4, 107.2],
  ["M9", 898.4, 92.8], ["M9", 898.4, 96.4], ["M9", 898.4, 100.0], ["M9", 898.4, 103.6], ["M9", 898.4, 107.2],
  ["M9", 948.4, 92.8], ["M9", 948.4, 96.4], ["M9", 948.4, 100.0], ["M9", 948.4, 103.6], ["M9", 948.4, 107.2],
  ["M9", 998.4, 92.8], ["M9", 998.4, 96.4], ["M9", 998.4, 100.0], ["M9", 998.4, 103.6], ["M9", 998.4, 107.2],
  ["M9", 48.4, 142.8], ["M9", 48.4, 146.4], ["M9", 48.4, 150.0], ["M9", 48.4, 153.6], ["M9", 48.4, 157.2],
  ["M9", 98.4, 142.8], ["M9", 98.4, 146.4], ["M9", 98.4, 150.0], ["M9", 98.4, 153.6], ["M9", 98.4, 157.2],
  ["M9", 148.4, 142.8], ["M9", 148.4, 146.4], ["M9", 148.4, 150.0], ["M9", 148.4, 153.6], ["M9", 148.4, 157.2],
  ["M9", 198.4, 142.8], ["M9", 198.4, 146.4], ["M9", 198.4, 150.0], ["M9", 198.4, 153.6], ["M9", 198.4, 157.2],
  ["M9", 248.4, 142.8], ["M9", 248.4, 146.4], ["M9", 248.4, 150.0], ["M9", 248.4, 153.6], ["M9", 248.4, 157.2],
  ["M9", 298.4, 142.8], ["M9", 298.4, 146.4], ["M9", 298.4, 150.0], ["M9", 298.4, 153.6], ["M9", 298.4, 157.2],
  ["M9", 348.4, 142.8], ["M9", 348.4, 146.4], ["M9", 348.4, 150.0], ["M9", 348.4, 153.6], ["M9", 348.4, 157.2],
  ["M9", 398.4, 142.8], ["M9", 398.4, 146.4], ["M9", 398.4, 150.0], ["M9", 398.4, 153.6], ["M9", 398.4, 157.2],
  ["M9", 448.4, 142.8], ["M9", 448.4, 146.4], ["M9", 448.4, 150.0], ["M9", 448.4, 153.6], ["M9", 448.4, 157.2],
  ["M9", 498.4, 142.8], ["M9", 498.4, 146.4], ["M9", 498.4, 150.0], ["M9", 498.4, 153.6], ["M9", 498.4, 157.2],
  ["M9", 548.4, 142.8], ["M9", 548.4, 146.4], ["M9", 548.4, 150.0], ["M9", 548.4, 153.6], ["M9", 548.4, 157.2],
  ["M9", 598.4, 142.8], ["M9", 598.4, 146.4], ["M9", 598.4, 150.0], ["M9", 598.4, 153.6], ["M9", 598.4, 157.2],
  ["M9", 648.4, 142.8], ["M9", 648.4, 146.4], ["M9", 648.4, 150.0], ["M9", 648.4, 153.6], ["M9", 648.4, 157.2],
  ["M9", 698.4, 142.8], ["M9", 698.4, 146.4], ["M9", 698.4, 150.0], ["M9", 698.4, 153.6], ["M9", 698.4, 157.2],
  ["M9", 748.4, 142.8], ["M9", 748.4, 146.4], ["M9", 748.4, 150.0], ["M9", 748.4, 153.6], ["M9", 748.4, 157.2],
  ["M9", 798.4, 142.8], ["M9", 798.4, 146.4], ["M9", 798.4, 150.0], ["M9", 798.4, 153.6], ["M9", 798.4, 157.2],
  ["M9", 848.4, 142.8], ["M9", 848.4, 146.4], ["M9", 848.4, 150.0], ["M9", 848.4, 153.6], ["M9", 848.4, 157.2],
  ["M9", 898.4, 142.8], ["M9", 898.4, 146.4], ["M9", 898.4, 150.0], ["M9", 898.4, 153.6], ["M9", 898.4, 157.2],
  ["M9", 948.4, 142.8], ["M9", 948.4, 146.4], ["M9", 948.4, 150.0], ["M9", 948.4, 153.6], ["M9", 948.4, 157.2],
  ["M9", 998.4, 142.8], ["M9", 998.4, 146.4], ["M9", 998.4, 150.0], ["M9", 998.4, 153.6], ["M9", 998.4, 157.2],
  ["M9", 48.4, 192.8], ["M9", 48.4, 196.4], ["M9", 48.4, 200.0], ["M9", 48.4, 203.6], ["M9", 48.4, 207.2],
  ["M9", 98.4, 192.8], ["M9", 98.4, 196.4], ["M9", 98.4, 200.0], ["M9", 98.4, 203.6], ["M9", 98.4, 207.2],
  ["M9", 148.4, 192.8], ["M9", 148.4, 196.4], ["M9", 148.4, 200.0], ["M9", 148.4, 203.6], ["M9", 148.4, 207.2],
  ["M9", 198.4, 192.8], ["M9", 198.4, 196.4], ["M9", 198.4, 200.0], ["M9", 198.4, 203.6], ["M9", 198.4, 207.2],
  ["M9", 248.4, 192.8], ["M9", 248.4, 196.4], ["M9", 248.4, 200.0], ["M9", 248.4, 203.6], ["M9", 248.4, 207.2],
  ["M9", 298.4, 192.8], ["M9", 298.4, 196.4], ["M9", 298.4, 200.0], ["M9", 298.4, 203.6], ["M9", 298.4, 207.2],
  ["M9", 348.4, 192.8], ["M9", 348.4, 196.4], ["M9", 348.4, 200.0], ["M9", 348.4, 203.6], ["M9", 348.4, 207.2],
  ["M9", 398.4, 192.8], ["M9", 398.4, 196.4], ["M9", 398.4, 200.0], ["M9", 398.4, 203.6], ["M9", 398.4, 207.2],
  ["M9", 448.4, 192.8], ["M9", 448.4, 196.4], ["M9", 448.4, 200.0], ["M9", 448.4, 203.6], ["M9", 448.4, 207.2],
  ["M9", 498.4, 192.8], ["M9", 498.4, 196.4], ["M9", 498.4, 200.0], ["M9", 498.4, 203.6], ["M9", 498.4, 207.2],
  ["M9", 548.4, 192.8], ["M9", 548.4, 196.4], ["M9", 548.4, 200.0], ["M9", 548.4, 203.6], ["M9", 548.4, 207.2],
  ["M9", 598.4, 192.8], ["M9", 598.4, 196.4], ["M9", 598.4, 200.0], ["M9", 598.4, 203.6], ["M9", 598.4, 207.2],
  ["M9", 648.4, 192.8], ["M9", 648.4, 196.4], ["M9", 648.4, 200.0], ["M9", 648.4, 203.6], ["M9", 648.4, 207.2],
  ["M9", 698.4, 192.8], ["M9", 698.4, 196.4], ["M9", 698.4, 200.0], ["M9", 698.4, 203.6], ["M9", 698.4, 207.2],
  ["M9", 748.4, 192.8], ["M9", 748.4, 196.4], ["M9", 748.4, 200.0], ["M9", 748.4, 203.6], ["M9", 748.4, 207.2],
  ["M9", 798.4, 192.8], ["M9", 798.4, 196.4], ["M9", 798.4, 200.0], ["M9", 798.4, 203.6], ["M9", 798.4, 207.2],
  ["M9", 848.4, 192.8], ["M9", 848.4, 196.4], ["M9", 848.4, 200.0], ["M9", 848.4, 203.6], ["M9", 848.4, 207.2],
  ["M9", 898.4, 192.8], ["M9", 898.4, 196.4], ["M9", 898.4, 200.0], ["M9", 898.4, 203.6], ["M9", 898.4, 207.2],
  ["M9", 948.4, 192.8], ["M9", 948.4, 196.4], ["M9", 948.4, 200.0], ["M9", 948.4, 203.6], ["M9", 948.4, 207.2],
  ["M9", 998.4, 192.8], ["M9", 998.4, 196.4], ["M9", 998.4, 200.0], ["M9", 998.4, 203.6], ["M9", 998.4, 207.2],
  ["M9", 48.4, 242.8], ["M9", 48.4, 246.4], ["M9", 48.4, 250.0], ["M9", 48.4, 253.6], ["M9", 48.4, 257.2],
  ["M9", 98.4, 242.8], ["M9", 98.4, 246.4], ["M9", 98.4, 250.0], ["M9", 98.4, 253.6], ["M9", 98.4, 257.2],
  ["M9", 148.4, 242.8], ["M9", 148.4, 246.4], ["M9", 148.4, 250.0], ["M9", 148.4, 253.6], ["M9", 148.4, 257.2],
  ["M9", 198.4, 242.8], ["M9", 198.4, 246.4], ["M9", 198.4, 250.0], ["M9", 198.4, 253.6], ["M9", 198.4, 257.2],
  ["M9", 248.4, 242.8], ["M9", 248.4, 246.4], ["M9", 248.4, 250.0], ["M9", 248.4, 253.6], ["M9", 248.4, 257.2],
  ["M9", 298.4, 242.8], ["M9", 298.4, 246.4], ["M9", 298.4, 250.0], ["M9", 298.4, 253.6], ["M9", 298.4, 257.2],
  ["M9", 348.4, 242.8], ["M9", 348.4, 246.4], ["M9", 348.4, 250.0], ["M9", 348.4, 253.6], ["M9", 348.4, 257.2],
  ["M9", 398.4, 242.8], ["M9", 398.4, 246.4], ["M9", 398.4, 250.0], ["M9", 398.4, 253.6], ["M9", 398.4, 257.2],
  ["M9", 448.4, 242.8], ["M9", 448.4, 246.4], ["M9", 448.4, 250.0], ["M9", 448.4, 253.6], ["M9", 448.4, 257.2],
  ["M9", 498.4, 242.8], ["M9", 498.4, 246.4], ["M9", 498.4, 250.0], ["M9", 498.4, 253.6], ["M9", 498.4, 257.2],
  ["M9", 548.4, 242.8], ["M9", 548.4, 246.4], ["M9", 548.4, 250.0], ["M9", 548.4, 253.6], ["M9", 548.4, 257.2],
  ["M9", 598.4, 242.8], ["M9", 598.4, 246.4], ["M9", 598.4, 250.0], ["M9", 598.4, 253.6], ["M9", 598.4, 257.2],
  ["M9", 648.4, 242.8], ["M9", 648.4, 246.4], ["M9", 648.4, 250.0], ["M9", 648.4, 253.6], ["M9", 648.4, 257.2],
  ["M9", 698.4, 242.8], ["M9", 698.4, 246.4], ["M9", 698.4, 250.0], ["M9", 698.4, 253.6], ["M9", 698.4, 257.2],
  ["M9", 748.4, 242.8], ["M9", 748.4, 246.4], ["M9", 748.4, 250.0], ["M9", 748.4, 253.6], ["M9", 748.4, 257.2],
  ["M9", 798.4, 242.8], ["M9", 798.4, 246.4], ["M9", 798.4, 250.0], ["M9", 798.4, 253.6], ["M9", 798.4, 257.2],
  ["M9", 848.4, 242.8], ["M9", 848.4, 246.4], ["M9", 848.4, 250.0], ["M9", 848.4, 253.6], ["M9", 848.4, 257.2],
  ["M9", 898.4, 242.8], ["M9", 898.4, 246.4], ["M9", 898.4, 250.0], ["M9", 898.4, 253.6], ["M9", 898.4, 257.2],
  ["M9", 948.4, 242.8], ["M9", 948.4, 246.4], ["M9", 948.4, 250.0], ["M9", 948.4, 253.6], ["M9", 948.4, 257.2],
  ["M9", 998.4, 242.8], ["M9", 998.4, 246.4], ["M9", 998.4, 250.0], ["M9", 998.4, 253.6], ["M9", 998.4, 257.2],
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

[[allow]]
what = "unread_input"
names = ["ray_data[111]", "ray_data[110]", "ray_data[109]", "ray_data[108]", "ray_data[107]", "ray_data[106]", "ray_data[105]", "ray_data[104]",
         "ray_data[103]", "ray_data[102]", "ray_data[101]", "ray_data[100]", "ray_data[99]", "ray_data[98]", "ray_data[97]", "ray_data[96]"]
reason = "the ray packet carries the z reciprocal, which the march never needs, since it steps in x and y only (specification, Ray packets); the intake drops it"
