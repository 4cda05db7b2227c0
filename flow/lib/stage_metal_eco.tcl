# METAL-ONLY ECO
# A functional change made on the routed base by rewiring spare cells, with no cell added, removed, resized or moved,
# fill included: only the touched nets are routed again. Reads ECO_BASE/final.odb, sources the change in ECO_CHANGE
# (which calls the procedures below) and writes ECO_OUT/final.odb, final.def and final.v, and eco_nets.txt, the
# nets whose wiring the stage destroyed and routed again.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros {SS FF}
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
file mkdir $out
set started [clock seconds]

read_db $base/final.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_platform_rc
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

# CHANGE
# Each call names an instance pin and the net it is to join; the pin's old net and its new one are both touched.
set ::eco_touched {}
proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_touched [$net getName] $net }
}

# A new net for the change, named as given.
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  return [odb::dbNet_create $block $name]
}

# The net on an instance pin; an output pin that drives nothing gets a net of its own, named after the pin.
proc eco_pin_net {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net "eco_[string map {/ _} $inst_name]_$pin"]
    $iterm connect $net
    eco_touch $net
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  return $iterm
}

# Joins an instance pin to a net, off its old one. Gates and ties among the spares are dont_touch, and so are their
# tie nets, so both are freed for the change.
proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} { $held setDoNotTouch 0 }
  }
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  eco_touch $old
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  eco_touch $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

global_route -start_incremental
source $::env(ECO_CHANGE)

# Only spare cells may gain or lose connections, and no cell may come or go.
if {[llength [$block getInsts]] != $base_cells} {
  error "eco: [llength [$block getInsts]] cells against the base's $base_cells; a metal-only change adds or removes none"
}

# REROUTE
# The touched nets lose their wiring and are routed again from new guides; every other wire stays as it is.
set file [open $out/eco_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  set net [dict get $::eco_touched $name]
  puts $file $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $file
puts "eco: [dict size $::eco_touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
check_route_markers $out/eco_drc.rpt
puts "antenna: [check_antennas -report_file $out/antenna.rpt] violations"

# CHECKS
check_placement
check_supplies
puts "wiring: [check_wiring] faults"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/eco_paths.rpt
print_slack "metal eco"
print_hold "metal eco"
puts "eco: stage took [expr {[clock seconds] - $started}] s"
