set design hfm_top
set flavours {L R}
set tile_views [file join [file dirname $build] hfm_tile]   ;# the tile's folder beside this one
set macros [list \
  [dict create lef $platform/lef/fakeram_256x64.lef \
     lib [dict create SS $platform/lib/NLDM/fakeram_256x64.lib TT $platform/lib/NLDM/fakeram_256x64.lib FF $platform/lib/NLDM/fakeram_256x64.lib]] \
  [dict create lef $platform/lef/fakeram7_128x64.lef \
     lib [dict create SS $platform/lib/NLDM/fakeram7_128x64.lib TT $platform/lib/NLDM/fakeram7_128x64.lib FF $platform/lib/NLDM/fakeram7_128x64.lib]] \
  [dict create lef $tile_views/hfm_tile.lef \
     lib [dict create SS $tile_views/hfm_tile_SS.lib TT $tile_views/hfm_tile_TT.lib FF $tile_views/hfm_tile_FF.lib]]]

# FLOORPLAN
set die_width 1056.0
set die_height 264.0
set core_margin 1.08
set spine_height 46.0             ;# least height between the tile rows
set tile_channel 12.0             ;# plain channel between neighbouring tiles
set tile_pin_layer M5
set tile_grid_halo 2.0            ;# top straps kept off the tiles' pin edges
set sram_channel 10.0             ;# logic channel between the pin edges of an SRAM pair
set sram_halo 2.0
set min_layer M2
set max_layer M7
set pin_pitch 0.096
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0}
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
# M8 and M9 pairs on a 6.25 um pitch, with ground 3.05 um after supply, lay a strap of each rail under the middle of
# every bump of that rail (50 um grid, ground 21.8 um right of and 25 um above supply).
set strap_m8 {-width 1.6 -spacing 1.45 -pitch 6.25 -offset 5.17 -starts_with POWER}
set strap_m9 {-width 1.6 -spacing 1.45 -pitch 6.25 -offset 6.77 -starts_with POWER}

# SPARES
set spare_window 6.0             ;# um, width of the rows that a spare cluster takes

# SCAN
set scan_chains 16
set scan_enable scan_en

# PLACEMENT
set place_density 0.60

# CLOCK TREE AND REPAIR
set hold_margin 0

# ROUTING
set route_adjustment 0.25
set route_setup_margin 10         ;# ps kept at global route, since extracted wires read a few ps worse at the top
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
