source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros {SS FF}

read_db $build/place.odb
read_constraints constraints/$design.func.sdc
set_platform_rc
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer

source flow/$design/clock.tcl

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_skew > $build/clock_skew.rpt
report_clock_skew -hold >> $build/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/clock_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/clock_paths.rpt
print_slack "clock"
print_hold "clock"

# CHECKS
check_placement
check_constrained
check_supplies

write_db $build/clock.odb
write_def $build/clock.def
