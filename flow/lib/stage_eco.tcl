source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros {SS FF}

read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_platform_rc
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer

# PARASITICS
# The ECO repairs against the router's own extraction of the routed layout, not against sign-off's, which is made only
# after this stage. The router's reads about 11% more wire capacitance on the tile.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints constraints/$design.func.sdc
print_slack "eco start"
print_hold "eco start"
puts [format "eco start: hold with the scan enable free %.1f ps" [expr {[worst_hold $scan_enable] * 1e12}]]

source flow/$design/eco.tcl

# CHECKS
check_placement
check_constrained
check_supplies
puts "wiring: [check_wiring] faults"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/final_paths.rpt
print_slack "eco"
print_hold "eco"
puts [format "eco: hold with the scan enable free %.1f ps" [expr {[worst_hold $scan_enable] * 1e12}]]
