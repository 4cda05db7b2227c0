source [file join [file dirname [info script]] platform.tcl]
source flow/$::env(LEVEL)/setup.tcl

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef [dict get $macro lef]
}
read_def $build/final.def

# CUT RESISTANCE
# The technology LEF has none, so the platform's figures (in kilohms) go onto the cut layers themselves, where the
# extractor reads them. The wire rules and this setting are the ones sign-off extracts with.
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $stream

# EXTRACTION
# ASAP7 has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
