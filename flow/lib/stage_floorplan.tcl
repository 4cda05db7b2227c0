source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

read_verilog $build/synth.v
link_design $design
read_constraints constraints/$design.func.sdc
set_platform_rc

source flow/$design/floorplan.tcl

# SCAN FLOPS
puts "scan: [swap_scan_flops $scan_enable] flip-flops swapped"
global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
