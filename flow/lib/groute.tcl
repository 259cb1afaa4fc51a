source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners shift
set_propagated_clock [all_clocks]
set_placement_cells

route_globally
repair_on_global_route $setup_margin $hold_margin $utilization_ceiling
check_placement -verbose
check_supplies
report_utilization
report_vt_share
report_stage_timing groute
report_hold_timing groute
save_stage groute
