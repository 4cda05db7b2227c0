# Ports whose names match the patterns, in pattern order and by ascending bit within a bus.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $glob [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "pin order: $pattern matches no port" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pin places along an edge of the die: every track of the layer at the pitch, clear of the layer's supply straps.
proc edge_slots {edge layer pitch} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set clearance [expr {round(0.3 * $dbu)}]
  set corner [expr {round(2.0 * $dbu)}]

  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        if {$edge in {bottom top}} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set step [expr {round($pitch * $dbu)}]
  set slots {}
  set last -1000000000
  foreach track $tracks {
    if {$track < $low || $track > $high || $track - $last < $step} continue
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set free 0; break }
    }
    if {$free} {
      lappend slots $track
      set last $track
    }
  }
  return $slots
}

# Groups of pins in the given order along an edge, with one group centred on a point of the edge (microns).
proc place_ordered_pins {edge layer pitch order centre_group centre} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slots [edge_slots $edge $layer $pitch]
  set groups [dict keys $order]
  set middle [lsearch -exact $groups $centre_group]

  set centre_names [ports_in_order [dict get $order $centre_group]]
  set target [expr {round($centre * $dbu)}]
  set nearest 0
  foreach slot $slots {
    if {$slot >= $target} break
    incr nearest
  }
  set first [expr {$nearest - [llength $centre_names] / 2}]

  set before {}
  foreach group [lreverse [lrange $groups 0 $middle-1]] {
    set before [concat [ports_in_order [dict get $order $group]] $before]
  }
  set after {}
  foreach group [lrange $groups $middle+1 end] {
    lappend after {*}[ports_in_order [dict get $order $group]]
  }
  set names [concat $before $centre_names $after]
  set start [expr {$first - [llength $before]}]
  if {$start < 0 || $start + [llength $names] > [llength $slots]} {
    error "pin order: [llength $names] pins do not fit the $edge edge ([llength $slots] places, first $start)"
  }

  set die [$block getDieArea]
  foreach name $names slot [lrange $slots $start [expr {$start + [llength $names] - 1}]] {
    set along [expr {double($slot) / $dbu}]
    switch $edge {
      bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  return [llength $names]
}
