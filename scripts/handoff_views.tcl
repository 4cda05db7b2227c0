source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/hfm_top/setup.tcl
read_platform $flavours $macros

set out $::env(HANDOFF_DIR)
read_db $build/final.odb
set ::clock_tree_built 1
set ::hfm_views_without_drivers 1
read_constraints constraints/$design.func.sdc

# BOTH MODES
# As in the tile's views, the scan enable is freed. The functional mode's false path on the scan inputs' setup goes too,
# since the shift mode times it and the view must keep that arc.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]

# PARASITICS
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# ABSTRACT
# Every layer in use is blocked over the whole block but for a strip along each edge on the signal pin layers.
# The supply pins are the M8 and M9 mesh under each bump's pad, which replace the whole M9 straps of the database.
if {$corner ne "SS"} { exit }
set pin_strip 0.3              ;# um left open along the edges on the pin layers
set pad 16.0                   ;# um, bump pad edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core xMin] - [$die xMin] <= $pin_strip * $dbu || [$core yMin] - [$die yMin] <= $pin_strip * $dbu} {
  error "abstract: the core begins within the $pin_strip um pin strip"
}
set width [format %g [expr {double([$die xMax]) / $dbu}]]
set height [format %g [expr {double([$die yMax]) / $dbu}]]

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
  }
}
set pin_layers [lsort -unique $pin_layers]

write_abstract_lef -bloat_occupied_layers $out/$design.whole.lef
set file [open $out/$design.whole.lef]
set text [read $file]
close $file
file delete $out/$design.whole.lef

foreach layer $pin_layers {
  set whole "LAYER $layer ;\n     RECT  0 0 $width $height ;"
  if {[string first $whole $text] < 0} { error "abstract: no whole-block obstruction on $layer" }
  set inner [format "LAYER %s ;\n     RECT  %g %g %g %g ;" $layer $pin_strip $pin_strip \
    [expr {$width - $pin_strip}] [expr {$height - $pin_strip}]]
  set text [string map [list $whole $inner] $text]
}

# BUMPS
# The sign-off configuration lists five feed points a bump along its M9 strap, with the bump at the middle one.
set file [open signoff/$design.toml]
set toml [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $toml -> list]} { error "abstract: no $net bumps in signoff/$design.toml" }
  set points {}
  foreach {-> x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $list] { lappend points [list $x $y] }
  set bumps {}
  foreach {first - middle - last} $points {
    if {[lindex $first 0] != [lindex $last 0] || [lindex $last 1] - [lindex $first 1] > $pad} {
      error "abstract: $net feed points $first to $last are not one bump"
    }
    lappend bumps $middle
  }

  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set pin "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n"
  foreach bump $bumps {
    lassign $bump x y
    set left [expr {round(($x - $pad / 2) * $dbu)}]
    set bottom [expr {round(($y - $pad / 2) * $dbu)}]
    set right [expr {round(($x + $pad / 2) * $dbu)}]
    set top [expr {round(($y + $pad / 2) * $dbu)}]
    set found {M8 {} M9 {}}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set x0 [expr {max($x0, $left)}]
      set y0 [expr {max($y0, $bottom)}]
      set x1 [expr {min($x1, $right)}]
      set y1 [expr {min($y1, $top)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      dict lappend found $layer [format "RECT  %g %g %g %g ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    if {![llength [dict get $found M8]] || ![llength [dict get $found M9]]} {
      error "abstract: no $net strap on M8 and M9 under the bump at $x, $y"
    }
    append pin "    PORT\n"
    foreach layer {M8 M9} {
      append pin "      LAYER $layer ;\n"
      foreach rect [dict get $found $layer] { append pin "        $rect\n" }
    }
    append pin "    END\n"
  }
  append pin "  END $net\n"

  if {![regexp -indices "  PIN $net\\n.*?  END $net\\n" $text span]} { error "abstract: no $net pin written" }
  set text [string replace $text {*}$span $pin]
  puts "abstract: $net pins under [llength $bumps] bumps"
}

set file [open $out/$design.lef w]
puts -nonewline $file $text
close $file
