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
set_flow_dont_use

# Cell area of the netlist as synthesized, before taps, scan and repair, for the utilization check.
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

source flow/$design/floorplan.tcl

set core [[ord::get_db_block] getCoreArea]
set figures [open $build/floorplan.tsv w]
puts $figures "synth_cell_area_um2\t[format %.3f $synth_area]"
puts $figures "core_area_um2\t[format %.3f [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]"
close $figures

# SCAN FLOPS
puts "scan: [swap_scan_flops $scan_enable] flip-flops swapped"
global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
