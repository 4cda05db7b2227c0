# Plain flip-flops become scan flip-flops of the same size, flavour and name, with the scan enable on SE.
# The two masters differ in pin count, which swapMaster refuses, so each flop is made anew and its nets joined again.
# SI stays open until the chains are stitched after placement.
proc swap_scan_flops {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port joins a net, and a tie cell that drove it alone is removed.
proc move_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $bterm connect $net
}

# Chains stitched by location: the flops are ordered in a serpentine over bands of rows and cut into equal runs.
# ASAP7's scan flops have only QN, so every stage of a chain inverts.
proc stitch_scan_chains {count in_port out_port band} {
  set block [ord::get_db_block]
  set step [expr {round($band * [$block getDefUnits])}]
  set ordered {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $step}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $along $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set total [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set in_bterm [$block findBTerm "${in_port}\[$chain\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${in_port}\[$chain\]"]
      $in_bterm connect $net
    }
    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    move_port [$block findBTerm "${out_port}\[$chain\]"] $net
    lappend lengths [expr {$last - $first + 1}]
  }
  return $lengths
}
