# OUTLINE
# The 4:1 outline is fixed; the rows stop a margin inside it.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# TILES
# Two rows of three tiles on each side of the centre, facing the spine: north tiles stand R0 with their pins on the
# south edge, south tiles are mirrored (MX) so that their pins come to the north edge.
set tile [[$block findInst u_tile_0] getMaster]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_top [expr {$core_bottom + [llength [$block getRows]] * $row_height}]
set spine_bottom [expr {$core_bottom + ceil($tile_height / $row_height) * $row_height}]
set spine_top [expr {$rows_top - ceil($tile_height / $row_height) * $row_height}]
puts [format "floorplan: tile %.2f x %.2f um, spine %.2f um high" $tile_width $tile_height [expr {$spine_top - $spine_bottom}]]
if {$spine_top - $spine_bottom < $spine_height} {
  error "floorplan: the tile rows leave [expr {$spine_top - $spine_bottom}] um for the spine, under $spine_height"
}

# The tiles' pins lie on the tile's own tracks of the pin layer, so each tile starts on a whole pitch of that layer.
# The step is rounded down, which keeps the channels within their width.
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $tile_pin_layer]]
set pin_pitch_x [microns [lindex [$pin_grid getGridPatternX 0] 2]]
proc pitch_below {value} {
  global pin_pitch_x
  expr {floor($value / $pin_pitch_x + 1e-6) * $pin_pitch_x}
}
proc pitch_above {value} {
  global pin_pitch_x
  expr {ceil($value / $pin_pitch_x - 1e-6) * $pin_pitch_x}
}
set tile_step [pitch_below [expr {$tile_width + $tile_channel}]]
set west_first [pitch_above $core_left]
set east_first [pitch_below [expr {$core_right - 3 * $tile_width - 2 * $tile_channel}]]
foreach {index x_start y orient} [list \
    0 $west_first $spine_top R0 \
    3 $west_first $core_bottom MX \
    6 $east_first $spine_top R0 \
    9 $east_first $core_bottom MX] {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$x_start + $column * $tile_step}]
    place_macro -macro_name u_tile_[expr {$index + $column}] -location [list $x $y] -orientation $orient -exact
  }
}

# Plain channels between neighbouring tiles of a row: the rows are cut back half a channel on each side of a tile.
cut_rows -halo_width_x [expr {$tile_channel / 2.0}] -halo_width_y 0

# SRAMS
# The centre block lies between the inner tiles. Per half, eight corner banks stand in four pairs along the spine,
# the left one MY and the right one R0 so that both pin edges face the pair's logic channel; the two mip banks form
# one such pair at the outline's edge. No SRAM is rotated.
set centre_left [expr {$west_first + 2 * $tile_step + $tile_width + $tile_channel}]
set centre_right [expr {$east_first - $tile_channel}]
set centre_middle [expr {($centre_left + $centre_right) / 2.0}]

proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc place_sram_pair {left right middle y} {
  global sram_channel block
  set width [microns [[[$block findInst $left] getMaster] getWidth]]
  place_macro -macro_name $left -location [list [expr {$middle - $sram_channel / 2.0 - $width}] $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$middle + $sram_channel / 2.0}] $y] -orientation R0
}

set corner_banks [srams_of fakeram_256x64]
set mip_banks [srams_of fakeram7_128x64]
if {[llength $corner_banks] != 16 || [llength $mip_banks] != 4} {
  error "floorplan: [llength $corner_banks] corner and [llength $mip_banks] mip SRAMs, not 16 and 4"
}
set corner_height [microns [[[$block findInst [lindex $corner_banks 0]] getMaster] getHeight]]
set mip_height [microns [[[$block findInst [lindex $mip_banks 0]] getMaster] getHeight]]
set pair_step [expr {($centre_right - $centre_left) / 4.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set middle [expr {$centre_left + ($pair + 0.5) * $pair_step}]
  place_sram_pair [lindex $corner_banks [expr {2 * $pair}]] [lindex $corner_banks [expr {2 * $pair + 1}]] \
    $middle [expr {$spine_top + $sram_halo}]
  place_sram_pair [lindex $corner_banks [expr {8 + 2 * $pair}]] [lindex $corner_banks [expr {9 + 2 * $pair}]] \
    $middle [expr {$spine_bottom - $sram_halo - $corner_height}]
}
# place_macro moves an SRAM up onto its pins' track, so the north pair is asked a little lower to stay in the core.
place_sram_pair [lindex $mip_banks 0] [lindex $mip_banks 1] $centre_middle [expr {$rows_top - $mip_height - 0.1}]
place_sram_pair [lindex $mip_banks 2] [lindex $mip_banks 3] $centre_middle $core_bottom

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
# The rows around each SRAM are cut back by its halo, which keeps its pins free to reach.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
# Rails and M5/M6 straps in the top's logic and over the SRAMs, M7 straps over everything, joined to the tiles' M6
# supply pins, and an M8/M9 mesh for the bumps. The tiles' own M1 to M6 are left to them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$strap_m5
add_pdn_stripe -grid top -layer M6 {*}$strap_m6
add_pdn_stripe -grid top -layer M7 {*}$strap_m7
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via cuts at the deck's spacing between M6 and M7 and between M8 and M9; pdngen's own pitch is too tight.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The top's straps stop a halo short of each tile, so that wires can reach the tiles' pins along their edge.
define_pdn_grid -name tiles -macro -cells hfm_tile -voltage_domains CORE \
  -halo [list $tile_grid_halo $tile_grid_halo $tile_grid_halo $tile_grid_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# PINS
# Rays on the west edge and hits on the east edge, both at the spine; fill on the north edge above the centre;
# clock, reset and scan on the south edge at the centre.
source [file join [file dirname [info script]] pin_order.tcl]
set spine_middle [expr {($spine_top + $spine_bottom) / 2.0}]
place_ordered_pins left M4 $pin_pitch [dict create ray [dict get $pin_order ray]] ray $spine_middle
place_ordered_pins right M4 $pin_pitch [dict create hit [dict get $pin_order hit]] hit $spine_middle
place_ordered_pins top M5 $pin_pitch [dict create fill [dict get $pin_order fill]] fill $centre_middle
place_ordered_pins bottom M5 $pin_pitch [dict create clock [dict get $pin_order clock]] clock $centre_middle

# SPARE CLUSTERS
# Two lines of fourteen clusters along the spine, one in the logic channel of each corner-bank pair, and one at each
# mip pair, the north one beside the fill writer (specification, Spare cells).
set spare_centres {}
for {set column 0} {$column < 14} {incr column} {
  set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / 14}]
  foreach part {0.25 0.75} {
    lappend spare_centres [list $x [expr {$spine_bottom + $part * ($spine_top - $spine_bottom)}]]
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set middle [expr {$centre_left + ($pair + 0.5) * $pair_step}]
  lappend spare_centres [list $middle [expr {$spine_top + $sram_halo + $corner_height / 2}]]
  lappend spare_centres [list $middle [expr {$spine_bottom - $sram_halo - $corner_height / 2}]]
}
lappend spare_centres [list $centre_middle [expr {$rows_top - $mip_height / 2}]]
lappend spare_centres [list $centre_middle [expr {$core_bottom + $mip_height / 2}]]
