set scope $::env(REGISTER_FILE_SCOPE)
set out $::env(REGISTER_FILE_OUT)

# TILE ALONE
# The flat scope starts in scripts/flat_timing.tcl, which hands over its session once the constraints are read.
if {$scope eq "tile"} {
  source flow/lib/platform.tcl
  source flow/lib/checks.tcl
  source flow/hfm_tile/setup.tcl
  read_platform $flavours $macros
  read_db $build/final.odb

  # Well taps and fillers are left out of the area, as in the targets check.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set file_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match u_ray_state/* [$inst getName]]} { set file_area [expr {$file_area + $area}] }
  }
  if {$file_area == 0.0} { error "register file: no u_ray_state cell in $build/final.odb" }

  set ::clock_tree_built 1
  read_constraints constraints/hfm_tile.func.sdc
  read_spef $::env(REGISTER_FILE_SPEF)
  set instances {""}
} else {
  set instances [lmap tile $tiles { string cat $tile / }]
}

# UNITS ON EACH PORT
# The units on the far side of each port come from the tile's RTL: those that read the file's read_* outputs, and
# those that drive its write inputs, through the tile's own assignments where needed.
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
    set connections ""
  } elseif {$instance ne "" && [regexp {^\s*\);} $line]} {
    dict set blocks $instance [list $module $connections]
    set instance ""
  } elseif {$instance ne ""} {
    append connections $line \n
  }
}
set outputs {}
dict for {instance entry} $blocks {
  set rtl [open rtl/[lindex $entry 0].v]
  dict set outputs $instance [lmap {-> name} [regexp -all -inline -line {^\s*output\s+(?:wire|reg)\s*(?:\[[^\]]*\])?\s*(\w+)} [read $rtl]] { set name }]
  close $rtl
}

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

set ports {
  step_read   reader {read_step_*}
  solve_read  reader {read_solve_*}
  hit_read    reader {read_hit_*}
  entry_write driver {dispatch_* stepper_*}
  solve_write driver {solver_*}
}
set port_units {}
foreach {port role patterns} $ports {
  set units {}
  set side [expr {$role eq "reader" ? "output" : "input"}]
  foreach {-> name wire} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} [lindex [dict get $blocks u_ray_state] 1]] {
    if {![dict exists $file_ports $name] || [dict get $file_ports $name] ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend units {*}[units_at $wire $role] }
    }
  }
  if {![llength $units]} { error "register file: no unit on the $port port in the RTL" }
  dict set port_units $port [lsort -unique $units]
}

# REGISTERS BY INSTANCE AND UNIT
# Unit cells are named u_unit.name after synthesis, the kept file u_ray_state/name.
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^((?:u_tile_\d+/)?)(u_\w+)[./]} [get_full_name $cell] -> prefix unit]} {
    dict lappend registers $prefix$unit $cell
  }
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[regexp {^((?:u_tile_\d+/)?)u_ray_state/} [get_full_name $cell] -> prefix]} {
    dict lappend gates $prefix $cell
  }
}

# SLACK PER PORT
set stream [open $out w]
foreach prefix $instances {
  set file_registers [dict get $registers ${prefix}u_ray_state]
  set file_gates [expr {[dict exists $gates $prefix] ? [dict get $gates $prefix] : {}}]
  foreach {port role patterns} $ports {
    set unit_registers {}
    foreach unit [dict get $port_units $port] {
      if {[dict exists $registers $prefix$unit]} { lappend unit_registers {*}[dict get $registers $prefix$unit] }
    }
    if {![llength $unit_registers]} { error "register file: no register of [dict get $port_units $port] in ${prefix}" }
    if {$role eq "reader"} {
      set paths [find_timing_paths -path_delay max -group_path_count 1 -from $file_registers -to $unit_registers]
    } else {
      set paths [find_timing_paths -path_delay max -group_path_count 1 -from $unit_registers \
        -to [concat $file_registers $file_gates]]
    }
    if {![llength $paths]} { error "register file: no timed path on the $port port of ${prefix}" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [list [expr {$prefix eq "" ? "hfm_tile" : [string trimright $prefix /]}] $port [format %.1f $slack] \
      [join [dict get $port_units $port] ,] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $stream [join $line \t]
    puts "register file [join $line { }]"
  }
}
if {$scope eq "tile"} {
  puts $stream [join [list hfm_tile area [format %.1f $file_area] [format %.1f $cell_area] [format %.1f [expr {100.0 * $file_area / $cell_area}]]] \t]
}
close $stream
exit
