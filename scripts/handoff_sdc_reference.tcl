source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

# The routed netlist with the committed SDC, as the written SDC will be read back, so that only the SDC differs.
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$design.$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]

set stream [open $::env(HANDOFF_DIR)/$design.$::env(HANDOFF_MODE).reference w]
puts $stream [format "%.3f %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $stream
