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

# A port joins a net, and a tie cell that drove it alone is removed. A net that stays behind under the port's name
# is renamed, or the written netlist would drive the port from two places.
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
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$bterm getName]} {
      $old rename "[string map {[ _ ] {}} [$bterm getName]]_chain"
    }
  }
  $bterm connect $net
}

# What drives a scan output other than a tie cell: the end of a hardened block's chain, or nothing.
proc block_chain_end {out_bterm} {
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} { return "" }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} { return $out_net }
  }
  return ""
}

# The flop of a list nearest to a port, taken out of the list.
proc take_nearest {flops_name bterm} {
  upvar $flops_name flops
  set box [$bterm getBBox]
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [[lindex $flops $index] getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# Chains stitched by location: the flops are ordered in a serpentine over bands of rows and cut into equal runs.
# Each run starts and ends with the flops nearest to its scan ports, so that the port paths stay short in the
# functional mode too. Where the RTL already threads a hardened block's chain from the scan input to the scan
# output, the whole run is put behind it.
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
    set in_bterm [$block findBTerm "${in_port}\[$chain\]"]
    set out_bterm [$block findBTerm "${out_port}\[$chain\]"]
    set flops [lmap entry [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]] {
      lindex $entry 2
    }]
    set length [llength $flops]
    set last [take_nearest flops $out_bterm]
    set block_end [block_chain_end $out_bterm]

    # A hardened block's chain keeps the scan input that the RTL gives it, and the run follows the block's chain end,
    # so that every input of the block stays as synthesized.
    if {$block_end ne ""} {
      set net $block_end
    } else {
      set first [take_nearest flops $in_bterm]
      set in_net [$in_bterm getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_bterm getName]]
        $in_bterm connect $in_net
      }
      set loads [$in_net getITerms]
      [$first findITerm SI] connect $in_net
      set net [output_net $first QN]
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
    }

    foreach flop [concat $flops [list $last]] {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
    }
    move_port $out_bterm $net
    lappend lengths $length
  }
  return $lengths
}
