set platform $::env(PLATFORM_DIR)
if {[info commands set_thread_count] ne ""} { set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 2}] }

# EXTRACTION
# A level's layout, for a corner whose SPEF its sign-off run lacks, in a session of its own. The technology LEF has no
# cut resistances, so they are taken from the platform's setRC.tcl (kilohms there).
if {[info exists ::env(FLAT_EXTRACT)]} {
  lassign $::env(FLAT_EXTRACT) def spef macro
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  if {$macro ne ""} { read_lef $macro }
  read_def $def

  set stream [open $platform/setRC.tcl]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $stream
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

proc ps {value} { format %.2f $value }
set ::began [clock seconds]
proc phase {name} { puts "phase $name at [expr {[clock seconds] - $::began}] s" }

# Each line of a report must match one of the patterns, or the run stops.
proc unparsed {file number line} {
  error "unparsed line $number of $file: '$line'"
}

# LIBRARIES
# The timer: the router's, whose hook FLAT_TIMER_HOOK names (tools/), OpenROAD, which sign-off runs, or OpenSTA alone.
if {[info exists ::env(FLAT_TIMER_HOOK)]} {
  set timer router
} elseif {[namespace exists ::ord]} {
  set timer openroad
} else {
  set timer opensta
}
# The log names the command that runs the session, which the kind above cannot tell from OpenROAD without the hook.
puts "flat timer [expr {[info exists ::env(FLAT_TIMER_NAME)] ? $::env(FLAT_TIMER_NAME) : $timer}]"

# The session only times, so the cells link from Liberty alone. The sequential views are the run-time copies whose
# clock gates pass the clock whatever their enables hold, as at sign-off.
foreach vt {LVT RVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# NETLISTS
# No Liberty view of the tile is read, so each tile instance links to the tile's routed netlist. The router's own
# netlists also list fill, decap and tap cells, which have no view and no pins and stay empty boxes; any other cell
# without a view stops the run.
# OpenROAD builds its database from the netlists and wants the cells' physical views for that.
if {$timer eq "openroad"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# OpenROAD and the router keep the hierarchy with -hier, OpenSTA of its own; OpenROAD names each tile's module after
# the instance.
if {$timer eq "opensta"} { link_design hfm_top } else { link_design -hier hfm_top }
# The router's timer delays a gate whose inputs switch together, which sign-off's does not. Its hook has it time them
# one by one, as sign-off does (runs/flat_timing.rst, "Boundary of release 1.2").
if {$timer eq "router"} { source $::env(FLAT_TIMER_HOOK) }
set refs {}
foreach cell [get_cells -hierarchical *] {
  dict set refs [get_property $cell ref_name] $cell
}
set boxes {}
dict for {ref cell} $refs {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} { error "$ref is in no netlist and no Liberty file" }
  lappend boxes $ref
}
puts "empty boxes: [lsort $boxes]"
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ hfm_tile*" *] { get_full_name $cell }]]
if {![llength $tiles]} { error "no hfm_tile instance in $::env(FLAT_TOP_NETLIST)" }
puts "flat tiles [llength $tiles] [join $tiles ,]"

# PARASITICS
phase parasitics
read_spef $::env(FLAT_TOP_PARASITICS)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_PARASITICS)
}

# CONSTRAINTS
phase constraints
# The top's SDC as sign-off reads it, after the tree. Its port budgets count from the mean clock arrival of all
# registers, here the tiles' registers too.
set ::clock_tree_built 1
read_sdc constraints/hfm_top.$mode.sdc
set_propagated_clock [all_clocks]
# The SDC sets the output loads after the parasitics were read. The router's timer applies them to the top's port
# nets only once the SPEF is read again; OpenSTA applies them as they come, and a second reading there takes longer
# than the rest of the session.
if {$timer eq "router"} { read_spef $::env(FLAT_TOP_PARASITICS) }
phase timing

# A script named in FLAT_THEN takes over the linked, annotated and constrained session, and ends it.
if {[info exists ::env(FLAT_THEN)]} {
  source $::env(FLAT_THEN)
}

set reference [lindex [at_mean_arrival clk] end]
puts "flat reference [get_full_name $reference] [ps [mean_clock_arrival clk]]"

# ANNOTATION
# A driver without parasitics counts only where its net has loads: the adders' unused carry outputs have no wire.
set file $out/annotation.rpt
report_parasitic_annotation -report_unannotated > $file
set stream [open $file]
set lines [split [read $stream] \n]
close $stream
set unloaded 0
set loaded {}
set partial 0
set section ""
set number 0
foreach line $lines {
  incr number
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    # An output without a net (a spare's open output) gives no net, or NULL where the timer keeps the hierarchy.
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} { lappend loaded $name } else { incr unloaded }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
  } elseif {$line ne ""} {
    unparsed $file $number $line
  }
}
if {$section ne "partial"} { error "$file has no count of partially annotated drivers" }
if {$unloaded + [llength $loaded] != $count} { error "$file counts $count unannotated drivers and lists [expr {$unloaded + [llength $loaded]}]" }
puts "flat annotation [llength $loaded] $unloaded $partial"
foreach name [lrange $loaded 0 9] { puts "unannotated driver with loads: $name" }

# WORST PATHS
phase paths
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -format full_clock_expanded -digits 2 > $out/$check.rpt

  # The timer's own figures, as numbers: a report caught into a variable hides its errors, and OpenSTA alone gave an
  # empty text there after timing the whole design.
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  foreach value [list $worst $total] {
    if {![string is double -strict $value]} { error "the timer gave '$value' as a $side slack" }
  }
  puts "flat slack $check [ps $worst] [ps $total]"
}

# SPLIT BY LEVEL
# A path lies inside a tile, runs from a tile to the top or from the top to a tile, joins two tiles, or stays in the
# top, by the instances of its start and end point. Ports belong to the top. The scan chains leave a tile and come
# back into the same or the next one, so a path that enters a tile through its ports joins two tiles even where it
# starts in the tile it ends in.
proc group {start end {entered 0}} {
  set from [expr {[regexp {^(u_tile_\d+)/} $start -> tile] ? $tile : ""}]
  set to [expr {[regexp {^(u_tile_\d+)/} $end -> tile] ? $tile : ""}]
  if {$from ne "" && $from eq $to && !$entered} { return inside }
  if {$from ne "" && $to ne ""} { return tile_to_tile }
  if {$from ne ""} { return tile_to_top }
  if {$to ne ""} { return top_to_tile }
  return top_only
}
set groups {inside tile_to_top top_to_tile tile_to_tile top_only}

# Start point, end point and slack of each endpoint's worst path, from a summary report.
proc endpoints {file} {
  set found {}
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^(\S+) +\(\S+\) +(\S+) +\(\S+\) +(-?\d+\.\d+)$} $line -> start end slack]} {
      lappend found $start $end $slack
    } elseif {![regexp {^(Startpoint +Endpoint +Slack|-+|)$} $line]} {
      unparsed $file $number $line
    }
  }
  close $stream
  return $found
}

# The levels' own sign-off, per endpoint: slack, end point and start point, in ns. The tile's figure for paths inside
# it leaves out its port paths, whose budgets flat timing replaces with the top's real paths. At the top, a path that
# starts and ends at one tile's pins went out of it and back in.
proc level_slacks {file side level} {
  set found {}
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} { unparsed $file $number $line }
    lassign $fields - line_side - - slack end start
    if {$line_side ne $side} continue
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $found all] || $slack < [dict get $found all]} { dict set found all $slack }
    if {$level eq "hfm_tile"} {
      if {[string first / $start] < 0 || [string first / $end] < 0} continue
      set name inside
    } else {
      set name [group $start $end 1]
    }
    if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
  }
  close $stream
  if {![dict size $found]} { error "$file has no $side slack" }
  return $found
}

set tile_inputs [get_pins -of_objects [get_cells $tiles] -filter "direction == input && name != clk"]
set limit 10000000
foreach {check side} {setup max hold min} {
  set file $out/${check}_ends.rpt
  report_checks -path_delay $side -group_path_count $limit -endpoint_path_count 1 -format summary -digits 2 \
    -no_line_splits > $file
  set all [endpoints $file]
  if {![llength $all]} { error "$file lists no endpoint" }
  if {[llength $all] / 3 >= $limit} { error "$file stops at $limit endpoints" }

  # Endpoints whose worst path enters a tile through its ports.
  set file $out/${check}_into_tiles.rpt
  report_checks -path_delay $side -through $tile_inputs -group_path_count $limit -endpoint_path_count 1 \
    -format summary -digits 2 -no_line_splits > $file
  set entering {}
  foreach {start end slack} [endpoints $file] { dict set entering $end [list $start $slack] }

  set count {}
  set worst {}
  foreach {start end slack} $all {
    set entered [expr {[dict exists $entering $end] && [dict get $entering $end] eq [list $start $slack]}]
    set name [group $start $end $entered]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $start $end]
    }
  }
  set overall {}
  dict for {name entry} $worst {
    if {$overall eq "" || [lindex $entry 0] < [lindex $overall 0]} { set overall $entry }
  }
  puts "flat worst $check [join $overall { }]"

  set tile [level_slacks $::env(FLAT_TILE_FIGURES) $side hfm_tile]
  set top [level_slacks $::env(FLAT_TOP_FIGURES) $side hfm_top]
  puts "flat level $check [ps [dict get $tile all]] [ps [dict get $top all]]"
  foreach name $groups {
    set flat [expr {[dict exists $worst $name] ? [lindex [dict get $worst $name] 0] : "-"}]
    set level [expr {$name eq "inside" ? $tile : $top}]
    set own [expr {[dict exists $level $name] ? [ps [dict get $level $name]] : "-"}]
    set difference [expr {$flat ne "-" && $own ne "-" ? [ps [expr {$flat - $own}]] : "-"}]
    set ends [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    set where [expr {[dict exists $worst $name] ? [join [lrange [dict get $worst $name] 1 2] { }] : "- -"}]
    puts "flat split $check $name $ends $flat $own $difference $where"
  }
}

# BOUNDARY, ENDPOINT BY ENDPOINT
phase boundary
# Every endpoint of the top's own sign-off table whose worst path crosses a tile's pins is timed flat through the same
# pins: out of a tile, from its output pin to the same top endpoint; into a tile, the worst path through its input pin;
# between tiles, through both; from a top port into a tile, from that port through the pin. boundary_CHECK.tsv lists each endpoint with both slacks and flat minus level, in ps.
# Each endpoint is a search of its own: two minutes a session in the router's timer, about 1.6 s an endpoint in OpenSTA
# alone. There, reading the classes from pin slacks instead disagreed with the searches by up to 37 ps, and the search
# through two pins of one tile that one wire joins found no path (runs/flat_timing.rst, "Release 1.2 in OpenSTA alone").
proc tile_pin {name} { regexp {^u_tile_\d+/[^/]+$} $name }
foreach {check side} {setup max hold min} {
  set stream [open $::env(FLAT_TOP_FIGURES)]
  set table [open $out/boundary_$check.tsv w]
  puts $table "class\tstart\tend\tlevel_ps\tflat_ps\tdifference_ps"
  set number 0
  set stats {}
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
    lassign $fields - - - - slack end start
    set out_of [tile_pin $start]
    set into [tile_pin $end]
    if {!$out_of && !$into} continue
    # A path from one of the top's input ports into a tile is a port path: its budget counts from the mean clock
    # arrival, which flat includes the tiles' registers. It is listed apart from the register paths of the boundary.
    if {$into && [string first / $start] < 0} {
      set class port_to_tile
      set through [list -from [get_ports $start] -through [get_pins $end]]
    } elseif {$out_of && $into} {
      set class tile_to_tile
      set through [list -through [get_pins $start] -through [get_pins $end]]
    } elseif {$out_of} {
      set class tile_to_top
      set through [list -through [get_pins $start] -to [get_pins -quiet $end]]
      if {[string first / $end] < 0} { set through [list -through [get_pins $start] -to [get_ports $end]] }
    } else {
      set class top_to_tile
      set through [list -through [get_pins $end]]
    }
    set paths [find_timing_paths -path_delay $side {*}$through -group_path_count 1]
    if {![llength $paths]} { error "no flat $side path for $start -> $end (line $number of $::env(FLAT_TOP_FIGURES))" }
    set flat [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    set level [expr {$slack * 1000.0}]
    set difference [expr {$flat - $level}]
    puts $table "$class\t$start\t$end\t[ps $level]\t[ps $flat]\t[ps $difference]"
    if {![dict exists $stats $class]} { dict set stats $class [list 0 $difference $difference 0] }
    lassign [dict get $stats $class] count low high beyond
    dict set stats $class [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}] \
      [expr {$beyond + (abs($difference) > 2.0)}]]
  }
  close $stream
  close $table
  foreach class {tile_to_top top_to_tile tile_to_tile port_to_tile} {
    # The register classes must be there; the functional mode times no path from the scan ports into the tiles.
    if {![dict exists $stats $class] && $class in {tile_to_top top_to_tile}} {
      error "no $class endpoint for $check in $::env(FLAT_TOP_FIGURES)"
    }
    if {![dict exists $stats $class]} {
      puts "flat boundary $check $class 0 - - 0"
      continue
    }
    lassign [dict get $stats $class] count low high beyond
    puts "flat boundary $check $class $count [ps $low] [ps $high] $beyond"
  }
}
