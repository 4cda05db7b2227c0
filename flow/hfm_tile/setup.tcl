set design hfm_tile
set flavours {L R}
set macros {}

# FLOORPLAN
set utilization 0.58
set core_rows 386                 ;# fixed outline, 129.01 x 106.38 um with the margin
set core_sites 2349
set aspect [expr {81.0 / 99.0}]   ;# height over width
set core_margin 1.08              ;# die edge to core, room for the pins' first tracks
set min_layer M2
set max_layer M6
set pin_layer M5
set pin_pitch 0.096               ;# every second M5 track
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0}

# SPARES
set spare_window 6.0             ;# um, width of the rows that a spare cluster takes

# SCAN
set scan_chains 4
set scan_enable scan_en

# PLACEMENT
set place_density 0.66

# CLOCK TREE AND REPAIR
set clock_input_buffer BUFx6f_ASAP7_75t_L   ;# at the clock pin, ahead of the tree
set hold_margin 6                 ;# ps past zero, for what flat timing at the top reads worse

# ROUTING
set route_adjustment 0.25
set route_setup_margin 10         ;# ps kept at global route, since extracted wires read a few ps worse at the top
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# ABSTRACT
set pin_strip 0.3                 ;# um along the pin edge left open on the pin layer
