source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
read_platform $flavours $macros

read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# WRITTEN SDC
# The session has neither sign-off's helper nor the flow's constraint procs, so the file must stand on its own.
with_output_to_variable text { read_sdc $::env(HANDOFF_SDC) }
puts -nonewline $text
if {[regexp -line {^.*(not found|does nothing|Error|unknown).*$} $text line]} {
  error "sdc check: $::env(HANDOFF_SDC) does not load cleanly: $line"
}
foreach command {at_mean_arrival mean_clock_arrival read_constraints} {
  if {[info commands $command] ne ""} { error "sdc check: $command is defined in this session" }
}

# SLACK AGAINST THE ORIGINAL
lassign $::env(HANDOFF_EXPECT) setup hold
set setup_here [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_here [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "sdc check %s: setup %.3f ps (netlist with the committed SDC %.3f), hold %.3f ps (%.3f)" \
  [file tail $::env(HANDOFF_SDC)] $setup_here $setup $hold_here $hold]
if {abs($setup_here - $setup) > 0.01 || abs($hold_here - $hold) > 0.01} {
  error "sdc check: [file tail $::env(HANDOFF_SDC)] times differently from the committed SDC on the same netlist"
}
puts "sdc check [file tail $::env(HANDOFF_SDC)]: PASS"
