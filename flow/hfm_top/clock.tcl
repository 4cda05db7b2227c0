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
# Each SRAM joins the leaf net of the nearest register.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$box xCenter] [$box yCenter] [[$inst findITerm CLK] getNet]]
  }
}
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
}
estimate_parasitics -placement
print_slack "tree"
print_hold "tree"

# REPAIR
# The port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/hfm_top.func.sdc
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# Hold buffers land on some crossbar paths that were just met, so setup is repaired once more.
repair_timing -setup
detailed_placement
