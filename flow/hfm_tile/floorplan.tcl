# CORE SIZE
# The core is fixed at the size that the frozen RTL of release 1.0 gave at the planned utilization (386 rows of 2,349
# sites, 126.85 x 104.22 um), since the top places the tiles on that outline. Later RTL may not grow past it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set filled [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: %.1f um2 of cells, core %.2f x %.2f um, %d rows, %.1f%% utilization" $cell_area $core_width $core_height \
  $core_rows [expr {100 * $filled}]]
if {$filled > $utilization} {
  error "floorplan: the cells fill [format %.1f [expr {100 * $filled}]]% of the fixed core, above the planned [expr {100 * $utilization}]%"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the tile's supply pins, which the top's M7 straps reach.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 {*}$strap_m5
add_pdn_stripe -grid tile -layer M6 {*}$strap_m6
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# PINS
# South edge only, facing the spine; the group order is the team's pin order.
source [file join [file dirname [info script]] pin_order.tcl]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_ordered_pins bottom $pin_layer $pin_pitch $pin_order $pin_centre_group $middle

# SPARE CLUSTERS
# A 6 x 5 grid of clusters over the core (specification, Spare cells): no point of the core lies more than about
# 15 um from one.
set spare_centres {}
for {set column 0} {$column < 6} {incr column} {
  for {set row 0} {$row < 5} {incr row} {
    lappend spare_centres [list [expr {$core_margin + ($column + 0.5) * $core_width / 6}] \
      [expr {$core_margin + ($row + 0.5) * $core_height / 5}]]
  }
}
