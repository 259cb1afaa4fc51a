source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners shift
set_propagated_clock [all_clocks]
set_placement_cells

# the global route's wires are longer than the placement's estimate, most
# of all around the slice's register files, where a single-strength buffer
# drove 60 fF with 296 ps of slew; slew, load and setup are repaired on its
# parasitics and the repaired placement is routed again. Hold is left to the
# routed database: its repair here ran for over twenty minutes in the slice.
route_globally
estimate_parasitics -global_routing
report_stage_timing groute.before
repair_design -max_utilization $utilization_ceiling
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
}
join_fences
detailed_placement
optimize_mirroring
route_globally
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
report_utilization
report_vt_share
report_stage_timing groute
report_hold_timing groute
save_stage groute
