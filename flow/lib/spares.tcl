# SPARE CELLS
# Clusters of spare gates and flip-flops for a metal-only ECO (specification, Spare cells). Each cluster is laid in
# the rows nearest its centre before global placement and fixed there, so that placement, the tree and repair work
# around it. Gate inputs are tied low by tie cells of the cluster's own, gate outputs stay open, and the gates and tie
# cells are kept from repair. The spare flip-flops are scan flops like the rest: clock on the tree, SE on the scan
# enable, D tied low, and they join the chains that are stitched after placement.

# One cluster, cell by cell: master stem and count. AO22 serves as the two-input multiplexer, which the library lacks.
set spare_recipe {
  INVx2 4 INVx4 2 BUFx2 2 BUFx4 2
  NAND2x1 4 NOR2x1 4 NAND3x1 1 NOR3x1 1
  AOI21x1 2 OAI21x1 2 AOI22x1 2 OAI22x1 2
  XOR2x1 1 XNOR2x1 1 AO22x1 2
  TIEHIx1 1 TIELOx1 1
  SDFHx1 2
}
set spare_flavour R              ;# regular threshold: the spares leak little and their first use is rarely critical
set spare_inputs_per_tie 24      ;# tied inputs that one tie cell drives

# The rows' free sites near a point, as {x y orient} for a cell of the given width, nearest rows first.
proc spare_site {cx cy width window occupied} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cx - $window / 2 || [$box xMin] >= $cx + $window / 2} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {max([$box xMin], $cx - $window / 2)}]
    set right [expr {min([$box xMax], $cx + $window / 2)}]
    set x [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    while {$x + $width <= $right} {
      set clash ""
      foreach other $occupied {
        lassign $other x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set clash $x1; break }
      }
      if {$clash eq ""} { return [list $x [$box yMin] [$row getOrient]] }
      set x [expr {$origin + (($clash - $origin + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  return ""
}

# Lays one cluster per centre ({x y} in um) within a window of the given width (um). Returns the spare count.
proc place_spare_clusters {centres window_um enable clock} {
  global spare_recipe spare_flavour spare_inputs_per_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set window [expr {round($window_um * $dbu)}]
  set enable_net [[$block findBTerm $enable] getNet]
  set clock_net [[$block findBTerm $clock] getNet]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]

  set cluster 0
  set spares 0
  foreach centre $centres {
    lassign $centre cx_um cy_um
    set cx [expr {round($cx_um * $dbu)}]
    set cy [expr {round($cy_um * $dbu)}]
    # Placed cells near the centre, taps and macros among them, are kept clear.
    set occupied {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$inst getBBox]
      if {[$box xMax] < $cx - $window || [$box xMin] > $cx + $window} continue
      if {[$box yMax] < $cy - 20 * $dbu || [$box yMin] > $cy + 20 * $dbu} continue
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Cells of the cluster, tie drivers first so that they sit among the gates they feed.
    set cells {}
    set inputs 0
    foreach {stem count} $spare_recipe {
      set master [$db findMaster ${stem}_ASAP7_75t_$spare_flavour]
      if {$master eq "NULL"} { error "spares: no cell ${stem}_ASAP7_75t_$spare_flavour" }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master spare_${cluster}_${stem}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} { incr inputs }
        }
      }
    }
    set ties [expr {($inputs + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
      set cells [linsert $cells [expr {$tie * [llength $cells] / ($ties + 1)}] [list $tie_master spare_${cluster}_tie_$tie]]
    }

    set tied 0
    foreach entry $cells {
      lassign $entry master name
      set place [spare_site $cx $cy [$master getWidth] $window $occupied]
      if {$place eq ""} { error "spares: no room for $name near ($cx_um, $cy_um)" }
      lassign $place x y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

      if {[string match *_tie_* $name]} {
        set net [odb::dbNet_create $block ${name}_lo]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
        $inst setDoNotTouch 1
        continue
      }
      incr spares
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default {
            $iterm connect [lindex $tie_nets [expr {min($tied / $spare_inputs_per_tie, [llength $tie_nets] - 1)}]]
            incr tied
          }
        }
      }
      # The flops stay free of dont_touch: the tree builder must reach their clock pins.
      if {![string match SDFH* [$master getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    incr cluster
  }
  return $spares
}

# Spares by kind, their area and their share of the level's standard-cell area, from a placed or routed database.
proc report_spares {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set counts {}
  set spare_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      dict incr counts [expr {[string match *_tie_* [$inst getName]] ? "[$master getName] (ties of the spare inputs)" : [$master getName]}]
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set out [open $file w]
  puts $out "# Spare cells by master, from [file tail $::env(BUILD_DIR)]; written by flow/lib/spares.tcl"
  puts $out "master\tcount"
  set total 0
  foreach master [lsort [dict keys $counts]] {
    puts $out "$master\t[dict get $counts $master]"
    incr total [dict get $counts $master]
  }
  puts $out "all spares\t$total"
  puts $out "other cells\t$cells"
  puts $out [format "spare area um2\t%.3f" $spare_area]
  puts $out [format "other cell area um2\t%.3f" $cell_area]
  puts $out [format "spare share of cells\t%.2f%%" [expr {100.0 * $total / ($total + $cells)}]]
  puts $out [format "spare share of cell area\t%.2f%%" [expr {100.0 * $spare_area / ($spare_area + $cell_area)}]]
  close $out
  return [list $total $spare_area]
}
