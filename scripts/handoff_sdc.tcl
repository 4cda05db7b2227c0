source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN ORDER
# Signal pins by edge, each edge in order along it: west and east from south to north, south and north from west to east.
if {$mode eq "func"} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west; set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east; set along $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south; set along $x
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north; set along $x
        } else {
          error "pin order: [$bterm getName] does not touch the die edge"
        }
        lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
          [format %.3f $x] [format %.3f $y] $along]
      }
    }
  }
  set stream [open $out/${design}_pins.csv w]
  puts $stream "pin,direction,edge,layer,x_um,y_um"
  foreach edge {west north east south} {
    foreach pin [lsort -real -index 6 [lsearch -all -inline -index 2 $pins $edge]] {
      puts $stream [join [lrange $pin 0 5] ,]
    }
  }
  close $stream
  puts "pin order: [llength $pins] pins"
}

# CONSTRAINTS
# As sign-off reads them: the parasitics first, then the SDC after the tree, so that the port budgets count from the
# same register. The timer writes every value out, with the reference pins by name.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$design.$mode.sdc

set stream [open $out/$design.$mode.slack w]
puts $stream [format "%.3f %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $stream
puts [format "constraints %s %s: setup %.3f ps, hold %.3f ps" $design $mode [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
