source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners groute
set_propagated_clock [all_clocks]

# every global route of this pass overflows (the sequencer's demand is 111%
# of its derated tracks), so the detailed route is stopped after three
# iterations and keeps the markers of the last one; in the slice the
# unbounded router went from 16,818 markers to 3,864 and 3,346 in its first
# three iterations, at 11 to 27 minutes each
set route_iterations 3
route_in_detail
save_stage route
