source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

read_db $build/final.odb
set ::clock_tree_built 1
set ::hfm_views_without_drivers 1
read_constraints constraints/$design.func.sdc
set_platform_rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# One corner a session, so that each view keeps its own clock-to-output.
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
