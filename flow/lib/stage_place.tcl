source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

read_db $build/floorplan.odb
read_constraints constraints/$design.func.sdc
set_platform_rc
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
print_slack "global placement"

# SCAN CHAINS
# Stitched by location once the flops have their places, ahead of the repair that buffers the long chain ends.
puts "scan: chains of [stitch_scan_chains $scan_chains scan_in scan_out 5.4] flip-flops"

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the level's views see one cell at each pin. The scan
# enable switches in the shift mode, but buffer_ports skips an input under case analysis, so it is freed here.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_enable]

# REPAIR
estimate_parasitics -placement
repair_limits $scan_enable
repair_timing -setup

# LEGAL PLACES
global_connect
detailed_placement
check_placement

# TIMING AT 909 PS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_paths.rpt
print_slack "place"
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "place: %d cells, %.1f um2, %.1f%% of the core" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]

# CHECKS
check_constrained
puts "macros: [check_macros] placed"
check_supplies

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
