# REPAIR
# Only ends that miss setup, or hold by the level's margin, at either corner are mended, and only the changed nets are
# routed again. The margin counts here too, since the route stage's estimates now come close to the extraction.
if {[sta::worst_slack_cmd max] < 0 || [worst_hold $scan_enable] < $hold_margin * 1e-12} {
  remove_fillers
  global_route -start_incremental
  repair_limits $scan_enable
  repair_timing -setup -few_cells
  repair_hold $scan_enable $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt
  check_route_markers $build/eco_drc.rpt
  filler_placement $fill_cells
  global_connect
} else {
  puts "eco: setup and hold met, no change"
}
