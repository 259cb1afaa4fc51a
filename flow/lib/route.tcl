source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners groute
set_propagated_clock [all_clocks]

# the global routes of the sequencer (111% of its derated tracks) and of the
# top overflow, so their detailed routes are stopped after a few iterations
# and keep the markers of the last one
if {$level in {are_sequencer are_top}} {
  set route_iterations 4
}
route_in_detail
save_stage route
