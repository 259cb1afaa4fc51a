source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

# hold of the scan paths, timed in the shift mode; its constraints hold
# scan_en at 1, so every flop takes its scan input
set ::env(SDC) [file join $flow_root constraints $level.shift.sdc]
set ::clock_tree_built 1
load_stage_corners clock
read_constraints_on -placement
report_hold_timing shift.before

# a hold miss that is left when repair reaches its buffer count stays in the
# report
set_placement_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "repair_timing -hold stopped at its buffer count"
}
join_fences
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_hold_timing shift
report_utilization
save_stage shift
