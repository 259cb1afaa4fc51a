# slew, load, setup and then hold on the routed database; hold repair may
# not spend setup slack. The unchanged nets keep the routed extraction, and
# a net that the repair changes is timed by the placement's estimate, which
# runs short of the route, so setup is repaired with the level's margin
set_placement_cells
estimate_parasitics -placement
read_routed_parasitics
repair_design -max_utilization $utilization_ceiling
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
}
repair_timing -hold -hold_margin $hold_margin
report_stage_timing eco.repaired
report_hold_timing eco.repaired

# the router stopped with 7 markers after the three iterations of the
# stage's default on the slice's trial t3 (3,492, 332, 206, 7), and it ends
# early once none is left
set route_iterations 10
