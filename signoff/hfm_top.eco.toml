# Sign-off of a metal-only ECO on the routed base of hfm_top (flow/lib/stage_metal_eco.tcl): every check of the level,
# with the layout from the ECO's folder, and the frozen check against the base.
#   signoff run signoff/hfm_top.eco.toml -D layout=ECO_FOLDER [--only frozen --out FOLDER]
include = "signoff/hfm_top.toml"

[frozen]
start = "build/hfm_top/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells that the base layers already hold; cells, fill, ports, pins and outline stay as they are"
