# CLOCK WIRES
# The tree's nets are estimated as M5 wires, where its upper levels run, not at the platform's clock value.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers that they
# talk to. They leave the clock net for the build and hang on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# TREE
# The tiles' clock pins are reached early by their own insertion delay, which their timing views give.
clock_tree_synthesis -max_skew 30 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own on the leaf net of the nearest register that no clock gate stands before, so
# that its clock runs free. The buffer stands beside the leaf's driver and drives the wire to the SRAM, which for
# the mip banks at the outline's edges is over 100 um long, so the registers' clock slew stays as the tree built it.
set free_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $free_nets [$net getName]]} continue
  dict set free_nets [$net getName] $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $free_nets [$net getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [$box xCenter] [$box yCenter] $net]
}
set count 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set best ""
  foreach flop $flops {
    lassign $flop x y net
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  $pin connect $leaf
  set name [[$pin getInst] getName]
  set driver [[[$leaf getFirstOutput] getInst] getBBox]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count \
    -location [list [ord::dbu_to_microns [$driver xCenter]] [ord::dbu_to_microns [$driver yCenter]]]
  incr count
}
detailed_placement
estimate_parasitics -placement
print_slack "tree"
print_hold "tree"

# REPAIR
# The port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/hfm_top.func.sdc
repair_limits $scan_enable
repair_timing -setup
repair_hold $scan_enable $hold_margin
detailed_placement
# Hold buffers land on some crossbar paths that were just met, so setup is repaired once more.
repair_timing -setup
detailed_placement
