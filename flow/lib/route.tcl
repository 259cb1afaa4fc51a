source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1
load_stage_corners groute
set_propagated_clock [all_clocks]

# the router stops after its eleventh iteration (0 to 10) and keeps the
# markers of the last one. Its first iterations take most of the time (in the
# fourth pass's slice 13,453, 3,351, 2,446 and 117 markers after iterations 0
# to 3, of which the first took most of the 48 minutes), and with global
# routes free of overflow the later ones work on a few hundred markers. A
# level with few markers left may allow more
set route_iterations 10
if {[info exists detail_route_iterations]} {
  set route_iterations $detail_route_iterations
}
if {[info exists block_edge_tracks] && $block_edge_tracks} {
  block_edge_tracks
}
route_in_detail
save_stage route
