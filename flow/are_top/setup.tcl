source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root flow lib plan.tcl]

set outline_width $die_width($revision)
set outline_height $die_height
set routing_layers {M2 M7}

# the channels carry the lane buses east and west, so the lower layers keep
# nearly all their tracks; M7 already lost its reserved third at the
# floorplan
set routing_adjustments {M2-M6 0.05 M7 0.0}

# the partitions are typed as cells for the global router's grid alone, so
# that their M6 obstruction leaves M7 over them free (flow/lib/backend.tcl)
set global_route_cells {are_slice are_sequencer}

# scan chains by clock port, and the flops that stay out of them
set scan_chains {core_clk {11 12 13 14} reg_clk {15}}
set plain_flops {u_core_reset_sync.* u_reg_reset_sync.*}

# placement and repair: target density, the density of the lane register
# fence (floorplan.tcl), setup and hold margins (ps) and utilization
# ceiling (%)
set placement_density 0.60
set link_fence_density 0.35
set setup_margin 20
set hold_margin 10
set utilization_ceiling 90

# hold is repaired on the global route's wires too (flow/lib/groute.tcl)
set groute_hold 1
set groute_shift_hold 1

# slew and load are repaired once more on the route of the repaired
# placement, which left 49 pins over Liberty's 320 ps at SS (long lane and
# scan nets behind INVx1, INVx2 and SDFHx1 drivers), with a margin of 10% for
# the detailed route
set repair_after_reroute 1
set reroute_design_margin 10

# the routed change's electrical fix (eco/are_top/15_slew.tcl) works to 10%
# under Liberty's slew and load limits, as the slice's does
set slew_margin 10

# the top's last markers sit at the partitions' edges, where the router's
# later iterations take a minute or two each: it ended iterations 9 and 10
# with the same five markers, falling by one every second iteration
set detail_route_iterations 20

# vias kept off the tracks next to the partitions' west edges in the
# detailed route (flow/lib/backend.tcl)
set block_edge_tracks 1
