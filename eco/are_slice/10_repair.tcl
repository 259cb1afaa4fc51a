# slew, load, setup and then hold on the routed database; hold repair may
# not spend setup slack. The repairs time the wires by the placement's
# estimate, since on the incremental global route repair_design stopped with
# RSZ-0074 (no tree from the global routes for a net of the routed slice)
set_placement_cells
estimate_parasitics -placement
repair_design -max_utilization $utilization_ceiling
if {[catch {repair_timing -setup -setup_margin 0 -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
}
repair_timing -hold -hold_margin $hold_margin
report_stage_timing eco.repaired
report_hold_timing eco.repaired
