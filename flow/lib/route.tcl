source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners groute
set_propagated_clock [all_clocks]

route_in_detail
save_stage route
