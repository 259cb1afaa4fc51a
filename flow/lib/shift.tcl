source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

# hold of the scan paths, timed in the shift mode; its constraints hold
# scan_en at 1, so every flop takes its scan input
set ::env(SDC) [file join $flow_root constraints $level.shift.sdc]
set ::clock_tree_built 1
load_stage_corners clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_hold_timing shift.before

set_placement_cells
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_hold_timing shift
report_utilization
save_stage shift
