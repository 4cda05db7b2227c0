source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

# The placed database, or the routed one after the ECO stage with TARGETS_STAGE=final.
set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "place"}]
set routed [expr {$stage eq "final"}]
set database $build/$stage.odb
read_db $database
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

set rows {}
set misses 0
proc result {target limit measured met} {
  global rows misses
  lappend rows [list $target $limit $measured [dict get {1 met 0 MISSED "" reported} $met]]
  if {$met eq "0"} { incr misses }
}

# CELLS
# Well taps and fillers are left out of every count and area.
set cells 0
set cell_area 0.0
set slvt 0
set file_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match u_ray_state/* [$inst getName]]} { set file_area [expr {$file_area + $area}] }
}
if {!$cells} { error "targets: no standard cells in $database" }
set slvt_share [expr {100.0 * $slvt / $cells}]
result "SLVT share of cells" "at most 25%" [format "%.1f%% (%d of %d)" $slvt_share $slvt $cells] [expr {$slvt_share <= 25.0}]

# TILE UTILIZATION
# The specification sizes the core for the synthesized cells and the spares; the placed figure adds scan flops, taps
# and repair.
if {$design eq "hfm_tile"} {
  set figures {}
  set file [open $build/floorplan.tsv]
  foreach line [split [string trim [read $file]] \n] { dict set figures {*}[split $line \t] }
  close $file
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  # Spare cells count with the synthesized ones (specification, Spare cells); a floorplan without the figure fails.
  if {![dict exists $figures spare_cell_area_um2]} { error "targets: no spare area in $build/floorplan.tsv" }
  set synthesized [expr {100.0 * ([dict get $figures synth_cell_area_um2] + [dict get $figures spare_cell_area_um2]) / $core_area}]
  result "tile utilization" "58% of the core" \
    [format "%.1f%% synthesized with spares, %.1f%% %s" $synthesized [expr {100.0 * $cell_area / $core_area}] [expr {$routed ? "routed" : "placed"}]] \
    [expr {abs($synthesized - 58.0) <= 1.0}]
}

# TILE CHANNELS
# Neighbouring tiles of a row, with no other macro between them, face each other across a plain channel.
if {$design eq "hfm_top"} {
  set tiles {}
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "hfm_tile"} { lappend tiles $entry } else { lappend others $entry }
  }
  set channels {}
  foreach row [lsort -unique [lmap tile $tiles { lindex $tile 2 }]] {
    set in_row [lsort -integer -index 1 [lmap tile $tiles { expr {[lindex $tile 2] == $row ? $tile : [continue]} }]]
    foreach west [lrange $in_row 0 end-1] east [lrange $in_row 1 end] {
      set between 0
      foreach other $others {
        if {[lindex $other 1] < [lindex $east 1] && [lindex $other 3] > [lindex $west 3]} { set between 1 }
      }
      if {$between} continue
      lappend channels [list "[lindex $west 0]-[lindex $east 0]" [microns [expr {[lindex $east 1] - [lindex $west 3]}]]]
    }
  }
  if {![llength $channels]} { error "targets: no channel between neighbouring tiles in $database" }
  set widest [lindex [lsort -real -decreasing -index 1 $channels] 0]
  result "plain channels between tiles" "at most 12 um" \
    [format "%d channels, widest %.2f um (%s)" [llength $channels] [lindex $widest 1] [lindex $widest 0]] \
    [expr {[lindex $widest 1] <= 12.0 + 1e-6}]
}

# REGISTER FILE
if {$design eq "hfm_tile"} {
  result "register file share of cell area" "-" \
    [format "%.1f%% (%.1f of %.1f um2)" [expr {100.0 * $file_area / $cell_area}] $file_area $cell_area] ""

  # On the routed database the clocks are propagated through the tree, and the port budgets count from its mean arrival.
  set ::clock_tree_built $routed
  read_constraints constraints/$design.func.sdc
  set_platform_rc
  if {$routed} {
    read_spef $build/final.spef
  } else {
    estimate_parasitics -placement
  }

  # PORTS
  # Each port is timed between the file's registers and the registers of the tile's units on its other side, which
  # the tile's RTL gives: the units that read the wires on the file's read_* outputs, and the units that drive the
  # wires on its write inputs, through the tile's own glue logic.
  set file_ports {}
  set rtl [open rtl/hfm_ray_state.v]
  foreach {-> direction name} [regexp -all -inline -line {^\s*(input|output)\s+(?:wire|reg)\s*(?:\[[^\]]*\])?\s*(\w+)} [read $rtl]] {
    dict set file_ports $name $direction
  }
  close $rtl
  set rtl [open rtl/hfm_tile.v]
  set tile_text [read $rtl]
  close $rtl
  set blocks {}
  set instance ""
  foreach line [split $tile_text \n] {
    if {[regexp {^\s*(hfm_\w+)\s.*\m(u_\w+)\s*\($} $line -> module instance]} {
      set block ""
    } elseif {$instance ne "" && [regexp {^\s*\);} $line]} {
      dict set blocks $instance [list $module $block]
      set instance ""
    } elseif {$instance ne ""} {
      append block $line \n
    }
  }

  set outputs {}
  dict for {instance entry} $blocks {
    set rtl [open rtl/[lindex $entry 0].v]
    dict set outputs $instance [lmap {-> name} [regexp -all -inline -line {^\s*output\s+(?:wire|reg)\s*(?:\[[^\]]*\])?\s*(\w+)} [read $rtl]] { set name }]
    close $rtl
  }

  # The units that drive or read a wire of the tile; a driven wire may come through the tile's own assignments.
  proc units_at {wire role {depth 0}} {
    global blocks outputs tile_text
    set units {}
    dict for {instance entry} $blocks {
      if {$instance eq "u_ray_state"} continue
      foreach {-> port expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} [lindex $entry 1]] {
        if {![regexp [string map [list WIRE $wire] {\mWIRE\M}] $expression]} continue
        if {($port in [dict get $outputs $instance]) == ($role eq "driver")} { lappend units $instance }
      }
    }
    set assignment [string map [list WIRE $wire] {\n\s*(?:wire\s*(?:\[[^\]]*\])?|assign)\s*WIRE\s*=\s*([^;]*);}]
    if {$role eq "driver" && ![llength $units] && $depth < 4 && [regexp $assignment $tile_text -> expression]} {
      foreach name [regexp -all -inline {\m[a-z]\w*} $expression] {
        lappend units {*}[units_at $name driver [expr {$depth + 1}]]
      }
    }
    return [lsort -unique $units]
  }
  proc port_units {patterns role} {
    global blocks file_ports
    set units {}
    foreach {-> port wire} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} [lindex [dict get $blocks u_ray_state] 1]] {
      if {![dict exists $file_ports $port] || [dict get $file_ports $port] ne [expr {$role eq "reader" ? "output" : "input"}]} continue
      foreach pattern $patterns {
        if {[string match $pattern $port]} { lappend units {*}[units_at $wire $role] }
      }
    }
    return [lsort -unique $units]
  }

  proc registers_of {units} {
    set found {}
    foreach register [all_registers -cells] {
      set name [get_full_name $register]
      foreach unit $units {
        if {[string match $unit.* $name] || [string match $unit/* $name]} { lappend found $register; break }
      }
    }
    return $found
  }
  set file_registers [registers_of u_ray_state]
  set file_gates [get_cells -quiet -filter "ref_name =~ ICG*" u_ray_state/*]

  proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
  }

  set parasitics [expr {$routed ? "sign-off extraction" : "placement"}]
  foreach {role patterns} {
    reader {read_step_*}
    reader {read_solve_*}
    reader {read_hit_*}
    driver {dispatch_* stepper_*}
    driver {solver_*}
  } {
    set label [join $patterns ", "]
    set units [port_units $patterns $role]
    set unit_registers [registers_of $units]
    if {![llength $unit_registers]} {
      result "register file port $label" "slack >= 0 at SS" "no unit found in the RTL ([join $units ,])" 0
      continue
    }
    if {$role eq "reader"} {
      set slack [worst_slack -from $file_registers -to $unit_registers]
    } else {
      set slack [worst_slack -from $unit_registers -to [concat $file_registers $file_gates]]
    }
    if {$slack eq ""} {
      result "register file port $label" "slack >= 0 at SS" "no timed path ([join $units ,])" 0
    } else {
      result "register file port $label" "slack >= 0 at SS" [format "%+.1f ps, %s (%s parasitics)" $slack [join $units ,] $parasitics] [expr {$slack >= 0}]
    }
  }
}

# TABLE
puts ""
puts [format "%-42s %-18s %-56s %s" "$design target" "specification" "measured on [file tail $database]" "verdict"]
foreach row $rows {
  puts [format "%-42s %-18s %-56s %s" {*}$row]
}
puts [expr {$misses ? "targets $design: $misses missed" : "targets $design: all met"}]
exit [expr {$misses ? 1 : 0}]
