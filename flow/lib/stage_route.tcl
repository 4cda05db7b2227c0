source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros {SS FF}

read_db $build/clock.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_platform_rc
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer

# ESTIMATES FROM THE EXTRACTION RULES
# With the platform's wire values alone, the global-route estimate put the top's gated clock branches up to 30 ps
# late at FF against the extracted layout, and hold repair buffered port inputs that sign-off then found met by 56 to
# 80 ps. Estimated from the extraction rules, the mean clock arrival came within 8 ps of the extracted one.
set_extraction_rules_file $platform/rcx_patterns.rules

# GLOBAL ROUTE
# An overflow stops the stage: the congestion report then shows where.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints constraints/$design.func.sdc
print_slack "global route"
print_hold "global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_limits $scan_enable
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $scan_enable $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
print_slack "global route repair"
print_hold "global route repair"

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_route_markers $build/route_drc.rpt
puts "antenna: [check_antennas -report_file $build/antenna.rpt] violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_constrained
check_supplies
puts "wiring: [check_wiring] faults"

write_db $build/route.odb
write_def $build/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/route_paths.rpt
print_slack "route"
print_hold "route"
