source [file join [file dirname [info script]] platform.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef [dict get $macro lef]
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: the supply grid and nets would hide the placement. A routed picture keeps the signal and
# clock wires, and drops the fill cells, which would cover the rows.
set hidden_controls {Nets/Power Nets/Ground "Misc/Instances/Pins"}
if {![info exists ::env(IMAGE_ROUTING)]} {
  lappend hidden_controls Nets/Signal Nets/Clock
} else {
  lappend hidden_controls "Instances/Physical/Fill cell"
}
set hidden {}
foreach control $hidden_controls {
  lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden [file normalize $::env(IMAGE)]
