# Constraints are read so that a name that matches nothing stops the stage.
proc read_sdc_checked {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  set faults [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
  if {[llength $faults]} {
    error "constraints: [llength $faults] lines of $file match nothing"
  }
}

# With SS and FF loaded once the tree stands, the port budgets are read a second time with a reference register for
# each corner (see the functional SDC).
proc read_constraints {file} {
  unset -nocomplain ::hfm_port_reference
  read_sdc_checked $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [sta::scenes]] > 1} {
    set ::hfm_port_reference [port_reference_registers clk]
    read_sdc_checked $file
  }
}

# PORT REFERENCES
# One register for both corners, as the sign-off helper picks it in such a session, reached the top's registers 23 ps
# ahead of the FF mean: hold repair then buffered port inputs that sign-off, one corner a run, finds met, and port
# setup read 14 ps better than sign-off. The late budgets take the register nearest the SS mean, the early ones the
# register nearest the FF mean. Clock gates and macros are no sinks of the tree.
proc port_reference_registers {clock} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach corner {SS FF} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "port references: no arrival of $clock at [get_full_name $pin] at $corner"
      }
      dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  set chosen {}
  foreach {corner side} {SS late FF early} {
    set times [dict get $arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lmap {name time} $times { list [expr {abs($time - $mean)}] $name }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name
    puts [format "port reference %s: %s, %.1f ps from the %s mean of %.1f ps" $side $name $offset $corner $mean]
    dict set chosen $side $name
  }
  return $chosen
}

proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  puts -nonewline $text
  if {[regexp {unconstrained endpoint|unclocked|constant clock} $text]} {
    error "timing: endpoints without constraints"
  }
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, apart from the others and unrotated.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name is rotated ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { error "macros: [join $faults {; }]" }
  return [expr {[llength $boxes] / 2}]
}

# Every supply pin of every instance is on a supply net, and each supply net's shapes hang together.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} { check_power_grid -net $net }
}

# The router's own report of what its last pass left: any marker stops the stage.
proc check_route_markers {report_file} {
  set report [open $report_file]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  puts "route: $markers markers after detailed route"
  if {$markers} { error "route: $markers markers left, listed in $report_file" }
}
