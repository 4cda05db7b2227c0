# Count of a level's spare cells by kind, with their share of cells and cell area: SPARES_DEF to SPARES_TABLE.
source flow/lib/platform.tcl
source flow/lib/spares.tcl
source flow/$::env(LEVEL)/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef [dict get $macro lef]
}
read_def $::env(SPARES_DEF)
lassign [report_spares $::env(SPARES_TABLE)] count area
if {!$count} { error "spares: none in $::env(SPARES_DEF)" }
puts [format "spares: %d cells, %.1f um2 in %s" $count $area $::env(SPARES_DEF)]
