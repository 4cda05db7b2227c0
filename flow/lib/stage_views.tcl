source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

read_db $build/final.odb
set ::clock_tree_built 1
set ::hfm_views_without_drivers 1
read_constraints constraints/$design.func.sdc

# BOTH MODES
# The functional SDC holds the scan enable low. Freed, it keeps its own arcs and those of the scan inputs and outputs, so
# one view a corner serves the functional and the shift mode.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# The extraction of the routed layout with sign-off's rules, so that the view's arcs carry the wires that sign-off times.
read_spef $build/final.spef

# One corner a session, so that each view keeps its own clock-to-output.
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# ABSTRACT
# Every layer in use is blocked over the whole block, except a strip along the pin edge on the pin layer, so that
# the top's router can reach the pins. The strip holds only the pins' own wires, since the core begins further in.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.whole.lef
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  if {[ord::dbu_to_microns [expr {[$core yMin] - [$die yMin]}]] <= $pin_strip} {
    error "abstract: the core begins within the $pin_strip um pin strip"
  }
  set width [format %g [ord::dbu_to_microns [$die xMax]]]
  set height [format %g [ord::dbu_to_microns [$die yMax]]]

  set file [open $build/$design.whole.lef]
  set text [read $file]
  close $file
  set whole "LAYER $pin_layer ;\n     RECT  0 0 $width $height ;"
  if {[string first $whole $text] < 0} {
    error "abstract: no whole-block obstruction on $pin_layer"
  }
  set file [open $build/$design.lef w]
  puts -nonewline $file [string map [list $whole "LAYER $pin_layer ;\n     RECT  0 $pin_strip $width $height ;"] $text]
  close $file
  file delete $build/$design.whole.lef
}
