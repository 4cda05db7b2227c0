# CLOCK WIRES
# The tree's nets are estimated as M5 wires, where its upper levels run, not at the platform's clock value.
set_wire_rc -clock -layer M5

# TREE
clock_tree_synthesis -max_skew 25 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# CLOCK INPUT BUFFER
# Once the tree stands, a buffer beside the clock pin takes the tree's root behind it. The pin then sees only the
# buffer's input and a short wire, which the tile's timing view gives exactly as the pin's capacitance; the long wire to the root of the tree
# lies behind the buffer and in the view's arcs. Without it the view put the 9.59 fF of that wire and the root's
# input at the pin as a lumped load, and the top's leaf buffers read 1.4 to 2.7 ps slow at SS against flat timing
# (runs/flat_timing.rst, "Boundary of release 1.1, run F4").
set block [ord::get_db_block]
set clock_pin [[$block findBTerm clk] getBBox]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_buffer [insert_buffer -buffer_cell $clock_input_buffer -net clk -buffer_name clk_input_buffer \
  -net_name clk_buffered -location [list [ord::dbu_to_microns [$clock_pin xCenter]] \
    [expr {[ord::dbu_to_microns [$clock_pin yMin]] + $core_margin + $row_height}]]]
detailed_placement
$clock_buffer setPlacementStatus FIRM
set clock_tree_net [[$clock_buffer findITerm Y] getNet]
puts [format "clock: input buffer %s at (%.2f, %.2f) um drives %s" [$clock_buffer getName] \
  {*}[lmap value [$clock_buffer getLocation] { ord::dbu_to_microns $value }] [$clock_tree_net getName]]
estimate_parasitics -placement
print_slack "tree"
print_hold "tree"

# REPAIR
# The port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/hfm_tile.func.sdc
repair_limits $scan_enable
repair_timing -setup
# Hold is padded past zero at both corners (setup.tcl), for what flat timing at the top reads worse than the tile alone.
repair_hold $scan_enable $hold_margin
detailed_placement
