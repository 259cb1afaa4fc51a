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

# placement and repair: target density, setup and hold margins (ps) and
# utilization ceiling (%)
set placement_density 0.60
set setup_margin 20
set hold_margin 10
set utilization_ceiling 90

# hold is repaired on the global route's wires too (flow/lib/groute.tcl)
set groute_hold 1
set groute_shift_hold 1
