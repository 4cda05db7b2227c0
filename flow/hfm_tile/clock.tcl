# CLOCK WIRES
# The tree's nets are estimated as M5 wires, where its upper levels run, not at the platform's clock value.
set_wire_rc -clock -layer M5

# TREE
clock_tree_synthesis -max_skew 25 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
