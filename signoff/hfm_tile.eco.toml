# Sign-off of a metal-only ECO on the routed base of hfm_tile (flow/lib/stage_metal_eco.tcl): every check of the level,
# with the layout from the ECO's folder, and the frozen check against the base.
#   signoff run signoff/hfm_tile.eco.toml -D layout=ECO_FOLDER [--only frozen --out FOLDER]
include = "signoff/hfm_tile.toml"

[frozen]
start = "build/hfm_tile/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells that the base layers already hold; cells, fill, ports, pins and outline stay as they are"
