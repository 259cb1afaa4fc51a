source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners shift
set_propagated_clock [all_clocks]
set_placement_cells

# timing is reported on the global route but not repaired here: in the
# slice its parasitics gave 293 ps of setup and 126 ps of hold misses
# against the trees' M5 estimates, and the hold repair alone ran for over
# twenty minutes; the routed database is judged and repaired instead
route_globally
estimate_parasitics -global_routing
check_placement -verbose
check_supplies
report_utilization
report_vt_share
report_stage_timing groute
report_hold_timing groute
save_stage groute
