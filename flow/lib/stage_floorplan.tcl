source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spares.tcl]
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

# SPARES
# Laid and fixed before placement at the centres that the level's floorplan gives; the utilization counts them.
puts "spares: [place_spare_clusters $spare_centres $spare_window $scan_enable clk] cells in [llength $spare_centres] clusters"
global_connect
lassign [report_spares $build/spares_floorplan.tsv] spare_count spare_area
set figures [open $build/floorplan.tsv a]
puts $figures "spare_cell_area_um2\t[format %.3f $spare_area]"
close $figures

write_db $build/floorplan.odb
write_def $build/floorplan.def
