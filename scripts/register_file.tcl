set scope $::env(REGISTER_FILE_SCOPE)
set out $::env(REGISTER_FILE_OUT)
set synth_netlist $::env(REGISTER_FILE_SYNTH)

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

# SYNTHESIZED FILE
# The routed netlist is flat, and repair renames, splits and clones the nets at the file's edge, so a net name alone
# does not tell the port. The file-side pin does: its cell kept its name, and in the synthesized netlist that pin sits
# on the port, or on a net that reaches the port through buffers and inverters that repair later removed.
set stream [open $synth_netlist]
set text [read $stream]
close $stream
set first [string first "module hfm_ray_state(" $text]
set last [string first "\nendmodule" $text $first]
if {$first < 0 || $last < 0} { error "register file: no module hfm_ray_state in $synth_netlist" }
set text [string range $text $first $last]

set port_bits {}
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text]
foreach {-> direction msb lsb name} $declarations {
  if {$msb eq ""} {
    dict set port_bits $name $direction
    continue
  }
  for {set bit $lsb} {$bit <= $msb} {incr bit} { dict set port_bits $name\[$bit\] $direction }
}
set synth_refs {}
set synth_pins {}
set synth_nets {}
foreach block [split [string map [list "\n  );" \x01] $text] \x01] {
  if {![regexp {\n  (\w+) \\?(\S+)\s+\(\s*\n(.*)$} $block -> ref cell body]} continue
  dict set synth_refs $cell $ref
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\\?([^()\s]+)\s*\)} $body] {
    dict set synth_pins $cell $pin $net
    dict lappend synth_nets $net $cell $pin
  }
}
unset text
if {![dict size $port_bits] || ![dict size $synth_refs]} {
  error "register file: no ports or cells of hfm_ray_state in $synth_netlist"
}
set synth_names [lsort -unique [lmap bit [dict keys $port_bits] { regsub {\[\d+\]$} $bit "" }]]
if {$synth_names ne [lsort [dict keys $file_ports]]} {
  error "register file: the ports of hfm_ray_state in $synth_netlist differ from the RTL's"
}
puts "register file synthesized [dict size $port_bits] port bits, [dict size $synth_refs] cells"

set stage_kinds {}
proc stage_kind {ref} {
  global stage_kinds
  if {![dict exists $stage_kinds $ref]} {
    set libcell [lindex [get_lib_cells -quiet */$ref] 0]
    if {$libcell eq ""} { error "register file: no Liberty cell $ref" }
    set kind other
    if {[get_property $libcell is_buffer] || [get_property $libcell is_inverter]} { set kind single }
    dict set stage_kinds $ref $kind
  }
  return [dict get $stage_kinds $ref]
}

# Port bits that a net of the synthesized file reaches through buffers and inverters, downstream or upstream.
proc synth_ports {net direction {depth 0}} {
  global port_bits synth_refs synth_pins synth_nets
  if {[dict exists $port_bits $net]} { return [list $net] }
  if {$depth > 4 || ![dict exists $synth_nets $net]} { return {} }
  lassign [expr {$direction eq "down" ? {A Y} : {Y A}}] near far
  set found {}
  foreach {cell pin} [dict get $synth_nets $net] {
    if {$pin ne $near || ![dict exists $synth_pins $cell $far]} continue
    if {[stage_kind [dict get $synth_refs $cell]] ne "single"} continue
    lappend found {*}[synth_ports [dict get $synth_pins $cell $far] $direction [expr {$depth + 1}]]
  }
  return [lsort -unique $found]
}

# FILE EDGE
# Every net between the file and the rest of the tile is named: a port bit, the clock tree, the scan chain, or a
# detour of the file's own net through buffers that repair placed outside it. Anything else stops the run.
proc pin_parts {pin} {
  set name [get_full_name $pin]
  set at [string last / $name]
  return [list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]]
}
proc inside {name} { string equal -length [string length $::file_prefix] $::file_prefix $name }

# Drivers and loads of a net, each marked 1 inside the file, 0 outside it, or -1 at a port of the design or a pin of
# a tile instance.
proc net_ends {net} {
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical]} {
      if {$direction eq "input"} { lappend drivers $pin -1 } else { lappend loads $pin -1 }
    } elseif {$direction eq "output"} {
      lappend drivers $pin [inside [lindex [pin_parts $pin] 0]]
    } else {
      lappend loads $pin [inside [lindex [pin_parts $pin] 0]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { lappend drivers $port -1 } else { lappend loads $port -1 }
  }
  return [list $drivers $loads]
}

# The pin across a buffer or inverter from the given one, or "" for any other cell.
proc across {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical] || [stage_kind [get_property $cell ref_name]] ne "single"} { return "" }
  set direction [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
  return [lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0]
}

# Ends of a net outside the file, through buffers and inverters: inside (back into the file), scan (a scan input)
# or the name of any other end.
proc outside_ends {pin direction {depth 0}} {
  set ends {}
  set net [get_nets -of_objects $pin]
  lassign [net_ends $net] drivers loads
  set far [expr {$direction eq "down" ? $loads : $drivers}]
  # In the flat session a net that leaves the tile instance shows no far end; its name is the tile's port.
  if {![llength $far]} { set far [list $net -1] }
  foreach {end where} $far {
    lassign [pin_parts $end] cell name
    if {$where == 1} {
      lappend ends inside
    } elseif {$direction eq "down" && ($name eq "SI" || ($where == -1 && [string match scan_out* $name]))} {
      lappend ends scan
    } elseif {$where == 0 && $depth < 8 && [set next [across $end]] ne ""} {
      lappend ends {*}[outside_ends $next $direction [expr {$depth + 1}]]
    } else {
      lappend ends [get_full_name $end]
    }
  }
  return [lsort -unique $ends]
}

# A gate that repair's restructuring placed inside the file, in place of synthesized gates on both sides of its edge,
# names no port. Its crossing belongs to the unit on the far side, and must reach exactly one.
proc unit_crossing {pin side} {
  set cell [lindex [pin_parts $pin] 0]
  set units {}
  foreach end [outside_ends $pin [expr {$side eq "output" ? "down" : "up"}]] {
    if {![regexp {(?:^|/)(u_\w+)\.[^/]*/\w+$} $end -> unit]} {
      set units {}
      break
    }
    lappend units $unit
  }
  # Through other logic, the registers whose paths reach the pin, or that the pin's paths reach, name the unit.
  if {![llength $units]} {
    if {$side eq "output"} {
      set registers [get_fanout -from $pin -endpoints_only -flat -only_cells]
    } else {
      set registers [get_fanin -to $pin -startpoints_only -flat -only_cells]
    }
    foreach register $registers {
      if {![regexp {(?:^|/)(u_\w+)\.[^/]*$} [get_full_name $register] -> unit]} {
        return [list unknown "$cell ([lindex [pin_parts $pin] 1]) is reached from [get_full_name $register], in no unit"]
      }
      lappend units $unit
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] != 1} { return [list unknown "$cell ([lindex [pin_parts $pin] 1]) reaches units [join $units ,]"] }
  return [list unit $side:[lindex $units 0]]
}

# Kind of one crossing, seen from its file-side pin: the driver of a read output, a load of a write input.
proc crossing {pin side {depth 0}} {
  global port_bits synth_pins
  lassign [pin_parts $pin] cell name
  set local [string range $cell [string length $::file_prefix] end]
  if {![dict exists $synth_pins $local]} {
    # A buffer or inverter that repair placed inside the file stands for the pins beyond it.
    set next [across $pin]
    if {$depth == 0 && $next eq ""} { return [unit_crossing $pin $side] }
    if {$depth > 4 || $next eq ""} { return [list unknown "$cell is in no synthesized netlist"] }
    set kinds {}
    lassign [net_ends [get_nets -of_objects $next]] drivers loads
    if {$side eq "output"} {
      foreach {driver where} $drivers {
        if {$where == 1} {
          lappend kinds {*}[crossing $driver $side [expr {$depth + 1}]]
        } elseif {[outside_ends $next up] eq "inside"} {
          lappend kinds detour $cell
        } else {
          lappend kinds unknown "$cell is driven from [get_full_name $driver]"
        }
      }
    } else {
      foreach {load where} $loads {
        if {$where == 1} { lappend kinds {*}[crossing $load $side [expr {$depth + 1}]] }
      }
    }
    if {![llength $kinds]} { return [list unknown "$cell reaches no pin of the file"] }
    if {$depth == 0 && "unknown" in [dict keys $kinds]} { return [unit_crossing $pin $side] }
    return $kinds
  }
  if {![dict exists $synth_pins $local $name]} {
    if {$name in {SI SE}} { return [list scan $name] }
    return [list unknown "[get_full_name $pin] is in no synthesized netlist"]
  }
  set net [dict get $synth_pins $local $name]
  set kinds {}
  foreach bit [synth_ports $net [expr {$side eq "output" ? "down" : "up"}]] {
    lappend kinds [expr {[dict get $port_bits $bit] eq $side ? "port" : "detour"}] $bit
  }
  if {[llength $kinds]} { return $kinds }
  # Repair takes some copies of a port from the far side: an inverted select bit inside the file now also feeds the
  # scheduler's logic. Such a net carries the port the other way and belongs to no port's figure.
  foreach bit [synth_ports $net [expr {$side eq "output" ? "up" : "down"}]] { lappend kinds copy $bit }
  if {[llength $kinds]} { return $kinds }
  if {[sta::is_clock $pin]} { return [list clock $net] }
  set ends [outside_ends $pin [expr {$side eq "output" ? "down" : "up"}]]
  if {[llength $ends] && [llength [lsearch -all -inline -not -regexp $ends {^(inside|scan)$}]] == 0} {
    return [list [expr {"scan" in $ends ? "scan" : "detour"}] $net]
  }
  return [list unknown "[get_full_name $pin] ($net) leads to [join [lrange $ends 0 2] {, }]"]
}

proc file_edge {prefix cells} {
  global port_bits synth_nets
  set ::file_prefix ${prefix}u_ray_state/
  set ::edge_pins {}
  set ::unit_pins {}
  if {![llength $cells]} { error "register file: no cell of ${prefix}u_ray_state" }
  set edge {}
  set counts {}
  set unknown {}
  set copies {}
  set seen {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      lassign [net_ends $net] drivers loads
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        if {![llength [lsearch -all -exact -not [lmap {end where} $loads { set where }] 1]]} continue
        set side output
      } elseif {$direction eq "input"} {
        if {[llength $drivers] && [lindex $drivers 1] == 1} continue
        set side input
      } else {
        continue
      }
      foreach {kind name} [crossing $pin $side] {
        dict incr counts $kind
        switch $kind {
          port { dict lappend edge $name $pin; dict set seen $name 1 }
          unit { dict lappend ::unit_pins $name $pin }
          copy { lappend copies $name }
          unknown { lappend unknown $name }
        }
        if {$kind in {port copy unit}} { dict set ::edge_pins [get_full_name $pin] [list $kind $name] }
      }
    }
  }
  if {[llength $unknown]} {
    error "register file: edge nets of ${prefix}u_ray_state that map to no port ([llength $unknown]):\
      [join [lrange $unknown 0 9] {; }]"
  }

  # Every port bit that the synthesized file uses must be found, or else be carried by crossings of its side that
  # restructuring left to a unit.
  set missing {}
  set carried {}
  dict for {bit direction} $port_bits {
    if {[dict exists $seen $bit] || ![dict exists $synth_nets $bit]} continue
    if {[llength [dict filter $::unit_pins key $direction:*]]} {
      lappend carried $bit
    } else {
      lappend missing $bit
    }
  }
  if {[llength $carried]} {
    puts "register file carried by unit crossings ${prefix}u_ray_state [lsort -dictionary $carried]"
  }
  if {[llength $missing]} {
    error "register file: port bits of ${prefix}u_ray_state with no pin in the layout ([llength $missing]):\
      [join [lrange $missing 0 19] { }]"
  }
  set unused [llength [lsearch -all -inline -not [lmap bit [dict keys $port_bits] { dict exists $synth_nets $bit }] 1]]
  set kinds [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }]
  puts "register file edge ${prefix}u_ray_state $kinds, $unused port bits unused"
  puts "register file copies ${prefix}u_ray_state [lsort -unique -dictionary $copies]"
  dict for {unit pins} $::unit_pins { puts "register file unit crossings ${prefix}u_ray_state $unit [llength $pins]" }
  return $edge
}

# Port bits through which a path enters and leaves the file, "-" where it starts or ends inside.
proc crossed {path} {
  set entered -
  set left -
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {![dict exists $::edge_pins $name]} continue
    lassign [dict get $::edge_pins $name] kind bit
    if {($kind eq "port" && [dict get $::port_bits $bit] eq "input") || ($kind eq "unit" && [string match input:* $bit])} {
      if {$entered eq "-"} { set entered $bit }
    } else {
      set left $bit
    }
  }
  return [list $entered $left]
}

proc leg {bit} {
  switch -regexp -- $bit {
    {^-$} { return storage }
    {^read_\w+_(select|entry)\[} { return select }
    {^input:u_sched$} { return select }
    {^(dispatch|stepper|solver)_} { return bypass }
    {^input:u_(dispatch|stepper|solver)$} { return bypass }
    {^rst_n$} { return reset }
    default { error "register file: a read path enters the file through $bit" }
  }
}

# Pins of the port bits of one direction that match the patterns, each of which must match.
proc edge_pins {edge patterns side} {
  set pins {}
  foreach pattern $patterns {
    set count 0
    foreach bit [lsearch -all -inline -glob [dict keys $edge] $pattern] {
      if {[dict get $::port_bits $bit] ne $side} continue
      lappend pins {*}[dict get $edge $bit]
      incr count
    }
    if {!$count} { error "register file: no $side bit of [string trimright $::file_prefix /] matches $pattern" }
  }
  return $pins
}

# Crossings that restructuring left without a port, by the units on their far side.
proc unit_pins {side units} {
  set pins {}
  foreach unit $units {
    if {[dict exists $::unit_pins $side:$unit]} { lappend pins {*}[dict get $::unit_pins $side:$unit] }
  }
  return $pins
}

proc worst {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
  }
  return $found
}

# SLACK PER PORT
# A read port counts every path through its read outputs into the reader: from the file's flops, from the
# scheduler's select registers and from the writers' registers through the bypass. A write port counts every path
# through its write inputs into the file's flops and clock gates, and every path on through a read output. Paths
# that leave through a copy of a port (see the file edge) are the scheduler's, so they are not counted. The old
# figure, between the file's flops and the units' registers alone, stays beside it.
set file_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^((?:u_tile_\d+/)?)u_ray_state/} [get_full_name $cell] -> prefix]} { dict lappend file_cells $prefix $cell }
}

set stream [open $out w]
foreach prefix $instances {
  set edge [file_edge $prefix [expr {[dict exists $file_cells $prefix] ? [dict get $file_cells $prefix] : {}}]]
  set read_pins [concat [edge_pins $edge read_* output] [unit_pins output {u_stepper u_solver u_hit}]]
  set write_pins [concat [edge_pins $edge {dispatch_* stepper_* solver_*} input] \
    [unit_pins input {u_dispatch u_stepper u_solver}]]

  set file_registers [dict get $registers ${prefix}u_ray_state]
  set file_gates [expr {[dict exists $gates $prefix] ? [dict get $gates $prefix] : {}}]
  foreach {port role patterns} $ports {
    set side [expr {$role eq "reader" ? "output" : "input"}]
    set pins [concat [edge_pins $edge $patterns $side] [unit_pins $side [dict get $port_units $port]]]

    set unit_registers {}
    foreach unit [dict get $port_units $port] {
      if {[dict exists $registers $prefix$unit]} { lappend unit_registers {*}[dict get $registers $prefix$unit] }
    }
    if {![llength $unit_registers]} { error "register file: no register of [dict get $port_units $port] in ${prefix}" }
    if {$role eq "reader"} {
      set searches [list port [list -through $pins -to $unit_registers] \
        storage [list -from $file_registers -to $unit_registers]]
    } else {
      set searches [list into [list -through $pins -to [concat $file_registers $file_gates]] \
        bypass [list -through $pins -through $read_pins] \
        storage [list -from $unit_registers -to [concat $file_registers $file_gates]]]
    }
    set found {}
    foreach {search options} $searches {
      set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
      if {![llength $paths]} { error "register file: no $search path on the $port port of ${prefix}u_ray_state" }
      dict set found $search [lindex $paths 0]
    }

    # The select and bypass legs of a read port go to the log alone. The hit port has no bypass.
    set legs {}
    if {$role eq "reader"} {
      foreach {search through} [list select [edge_pins $edge $patterns input] bypass $write_pins] {
        set paths [find_timing_paths -path_delay max -group_path_count 1 -through $through -through $pins \
          -to $unit_registers]
        lappend legs $search [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
      }
    }
    dict for {search leg_path} $found { lappend legs $search [format %.1f [get_property $leg_path slack]] }

    set path [worst [dict values [dict remove $found storage]]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lassign [crossed $path] entered left
    set kind [expr {$role eq "reader" ? [leg $entered] : ([inside $end] ? "storage" : "bypass")}]

    set line [list [expr {$prefix eq "" ? "hfm_tile" : [string trimright $prefix /]}] $port \
      [format %.1f [get_property $path slack]] [join [dict get $port_units $port] ,] $start $end $kind \
      [format %.1f [get_property [dict get $found storage] slack]]]
    puts $stream [join $line \t]
    puts "register file [join $line { }] in $entered out $left, [llength $pins] pins"
    puts "register file legs [lindex $line 0] $port [join [lmap {search slack} $legs { string cat $search " " $slack }] {, }]"
  }
}
if {$scope eq "tile"} {
  puts $stream [join [list hfm_tile area [format %.1f $file_area] [format %.1f $cell_area] [format %.1f [expr {100.0 * $file_area / $cell_area}]]] \t]
}
close $stream
exit
