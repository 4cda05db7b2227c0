source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef [dict get $macro lef]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}
proc pass {text} { puts "PASS $text" }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# UTILIZATION
# The core holds the synthesized cells at the flow's utilization, which must be the plan's for the tile.
set figures {}
set file [open $build/floorplan.tsv]
foreach line [split [string trim [read $file]] \n] { dict set figures {*}[split $line \t] }
close $file
# Spare cells count with the synthesized ones (specification, Spare cells).
if {![dict exists $figures spare_cell_area_um2]} { fault "utilization: no spare area in $build/floorplan.tsv" }
set spare_area [expr {[dict exists $figures spare_cell_area_um2] ? [dict get $figures spare_cell_area_um2] : 0.0}]
set synth_utilization [expr {([dict get $figures synth_cell_area_um2] + $spare_area) / [dict get $figures core_area_um2]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$placed_area / [um [$core dx]] / [um [$core dy]]}]
if {$design eq "hfm_tile"} {
  if {abs($utilization - 0.58) > 1e-9} { fault "utilization: the flow sets $utilization, the plan 0.58" }
  if {abs($synth_utilization - $utilization) > 0.01} {
    fault [format "utilization: synthesized and spare cells fill %.1f%% of the core, not %.1f%%" [expr {100 * $synth_utilization}] [expr {100 * $utilization}]]
  } else {
    pass [format "utilization: %.1f%% synthesized with spares (%.1f um2 of spares), %.1f%% placed" [expr {100 * $synth_utilization}] $spare_area [expr {100 * $placed_utilization}]]
  }
} else {
  pass [format "utilization: %.1f%% of the core's area in standard cells" [expr {100 * $placed_utilization}]]
}

# ROUTING LAYERS
# The flow's signal layers stay within the specification's top layer, and every pin lies on them.
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
set tech [ord::get_db_tech]
if {[[$tech findLayer $max_layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
  fault "layers: the flow routes up to $max_layer, above the specification's $top_layer"
}
set low [[$tech findLayer $min_layer] getRoutingLevel]
set high [[$tech findLayer $max_layer] getRoutingLevel]
set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} { incr pin_faults }
    }
  }
}
if {$pin_faults} { fault "layers: $pin_faults pin shapes outside $min_layer-$max_layer" } else { pass "layers: signals $min_layer-$max_layer, specification's top $top_layer" }

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
proc expected_edge {name} {
  global design
  if {$design eq "hfm_tile"} { return bottom }
  switch -glob $name {
    ray_* { return left }
    hit_* { return right }
    fill_* { return top }
    default { return bottom }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend misplaced "[$bterm getName] (unplaced)"; continue }
  set edge [pin_edge $bterm]
  if {$edge ne [expected_edge [$bterm getName]]} { lappend misplaced "[$bterm getName] ($edge)" }
}
if {[llength $misplaced]} { fault "pins: [llength $misplaced] on the wrong side, such as [lrange $misplaced 0 3]" } else { pass "pins: every signal pin on its edge" }

# MACROS
# Tiles face the spine (north row R0, south row MX); SRAMs stand R0 or MY, never rotated, inside the core.
set wrong {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macro_count
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[$master getName] eq "hfm_tile"} {
    regexp {u_tile_([0-9]+)} $name -> index
    set north [expr {$index % 6 < 3}]
    set expected [expr {$north ? "R0" : "MX"}]
    set box [$inst getBBox]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {$orient ne $expected || ($north && [$box yMin] < $middle) || (!$north && [$box yMax] > $middle)} {
      lappend wrong "$name $orient"
    }
  } elseif {$orient ni {R0 MY}} {
    lappend wrong "$name $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name not fixed" }
}
if {[llength $wrong]} { fault "macros: [join $wrong {, }]" } else { pass "macros: $macro_count in their orientations" }

# KEEP-OUTS
# No cell in the plain channels between the tiles of a row, under a macro or within an SRAM's halo.
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {[$master getName] eq "hfm_tile" ? 0 : round($sram_halo * $dbu) - 1}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if {$design eq "hfm_top"} {
  foreach row {{0 1 2} {3 4 5} {6 7 8} {9 10 11}} {
    foreach {west east} [list [lindex $row 0] [lindex $row 1] [lindex $row 1] [lindex $row 2]] {
      set a [[$block findInst u_tile_$west] getBBox]
      set b [[$block findInst u_tile_$east] getBBox]
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      if {$gap > $tile_channel + 0.01} { fault [format "keep-outs: channel u_tile_%d to u_tile_%d is %.2f um, over %.1f" $west $east $gap $tile_channel] }
      lappend keepouts [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders]} { fault "keep-outs: [llength $intruders] cells, such as [lrange $intruders 0 3]" } else { pass "keep-outs: [llength $keepouts] areas clear" }

# SCAN CHAINS
# Every flip-flop is a scan flop on exactly one chain from scan_in[n] to scan_out[n], and scan_en drives every SE.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# The port behind a net, through the buffers and inverter pairs of the repair.
proc source_port {net} {
  set inverted 0
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "" : [$bterm getName]}] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} { return "" }
    if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

set plain 0
set scan_flops 0
set loose 0
set sources {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { incr plain }
  if {[string match SDFH* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $sources $net]} { dict set sources $net [source_port $net] }
    if {[dict get $sources $net] ne $scan_enable} { incr loose }
  }
}
if {$plain} { fault "scan: $plain flip-flops without scan" }
if {$loose} { fault "scan: $loose scan flops off $scan_enable" }

# Each chain is traced back from its scan output; a tile's chain is passed from its scan_out[k] to its scan_in[k].
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set start ""
  while {$net ne "NULL"} {
    set in_bterm ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set in_bterm [$bterm getName] }
    }
    if {$in_bterm ne ""} { set start $in_bterm; break }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $seen [$inst getName]]} break
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {scan_out\[([0-9]+)\]} [[$driver getMTerm] getName] -> bit]} {
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
      if {$net eq ""} break
    } else {
      break
    }
  }
  if {$start ne "scan_in\[$chain\]"} { fault "scan: chain $chain does not lead back to scan_in\[$chain\] (stops after $length flops)" }
  lappend lengths $length
}
if {[dict size $seen] != $scan_flops} { fault "scan: [expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} { fault "scan: chain lengths $lengths are unbalanced" }
if {!$faults} { pass "scan: $scan_chains chains of [lsort -unique -integer $lengths] flops" }

puts [expr {$faults ? "check_floorplan $design: $faults failed" : "check_floorplan $design: all passed"}]
exit [expr {$faults ? 1 : 0}]
