# Constraints are read so that a name that matches nothing stops the stage.
proc read_constraints {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  set faults [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
  if {[llength $faults]} {
    error "constraints: [llength $faults] lines of $file match nothing"
  }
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
