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
# A sign-off run of this routed layout leaves its extraction per corner; without one the wires are extracted here.
set spef_dir build/signoff/$design/parasitics
set spef_read 0
foreach {flow_corner signoff_corner} {SS slow FF fast} {
  set spef $spef_dir/$signoff_corner.spef
  if {[file exists $spef] && [file mtime $spef] > [file mtime $build/route.odb]} {
    read_spef -corner $flow_corner $spef
    incr spef_read
  }
}
if {$spef_read < 2} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
print_slack "eco start"
print_hold "eco start"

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
