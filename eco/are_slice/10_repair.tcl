# slew, load, setup and then hold on the routed database; hold repair may
# not spend setup slack. The unchanged nets keep the routed extraction, and
# a net that the repair changes is timed by the placement's estimate, which
# runs short of the route, so setup is repaired with the level's margin
set_placement_cells
estimate_parasitics -placement
read_routed_parasitics

# slew is repaired to 10% under Liberty's limit: with none, trial t7e left 8
# logic pins up to 360.4 ps at sign-off, whose extraction reads a little
# more than this one
repair_design -max_utilization $utilization_ceiling -slew_margin $slew_margin -cap_margin $slew_margin
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
}
repair_timing -hold -hold_margin $hold_margin

# The setup and hold repairs load some nets again. A net that they split can
# lack a global route here (RSZ-0074 in the slice's second round, on a net
# whose load took a hold buffer): the changed nets are then routed globally
# and the repair runs once more.
if {[catch {repair_design -max_utilization $utilization_ceiling -slew_margin $slew_margin -cap_margin $slew_margin} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "repair_design stopped at RSZ-0074; changed nets routed globally before a second try"
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -placement
  read_routed_parasitics
  repair_design -max_utilization $utilization_ceiling -slew_margin $slew_margin -cap_margin $slew_margin
}
report_check_types -max_slew -max_capacitance -violators > [file join $stage_dir $eco_to.repaired.electrical.rpt]
report_stage_timing $eco_to.repaired
report_hold_timing $eco_to.repaired

# the router stopped with 7 markers after the three iterations of the
# stage's default on trial t3 (3,492, 332, 206, 7), and it ends early once
# none is left
set route_iterations 10
