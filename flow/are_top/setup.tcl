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

# allowances of the top's flow for what its timing on the partitions' views
# and its own registers cannot show, which flat timing of the sign-off
# netlists (scripts/flat_timing.tcl) found at SS on the build of commit
# afe46bb; sign-off reads the committed constraints alone
proc flow_allowances {} {
  set sdc [file join $::flow_root constraints $::level.func.sdc]
  if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
  }
  # a view's clock-to-output arc is one table, the partition's longest path
  # to the pin, which the top's early paths also read: slice 1's arc to
  # tx1_lanes[6] took 480.8 ps early against 455.7 ps flat, and
  # link1_tx_flit[166]_reg/D read +18.1 ps of hold against -6.1 ps flat.
  # Hold repair reads the partitions' arcs 5% shorter than the
  # constraints' early derate
  set parts [get_cells {u_sequencer u_slice0 u_slice1 u_slice2 u_slice3}]
  if {[llength $parts] != 5} {
    error "flow_allowances: [llength $parts] of the 5 partitions found"
  }
  set_timing_derate -early -cell_delay 0.90 $parts

  if {[string match *.shift.sdc $sdc]} {
    # shift's input budgets count from the mean arrival over the top's own
    # registers here and over every register of the engine in flat timing,
    # which read scan_in[13] to link1_tx_flit[101]_reg/SI at -4.7 ps where
    # the top's timing read +19.4 ps: hold repair reads the inputs 25 ps
    # earlier
    if {![info exists ::shift] || ![info exists ::data_in]} {
      error "flow_allowances: $sdc no longer sets shift and data_in"
    }
    set_input_delay {*}$::shift -min -25 $::data_in
  } else {
    # shift loads every output with 10 fF, func the link outputs with 5:
    # repair sizes for the larger, after 65 link outputs' drivers broke
    # Liberty's slew at SS in shift at sign-off
    set_load 10 [all_outputs]
  }
}

# the allowances follow every reading of the constraints, except in the
# final stage, whose reports time the design as sign-off does
if {[info procs ::read_constraints_as_written] eq ""} {
  rename ::read_constraints ::read_constraints_as_written
  proc ::read_constraints {} {
    read_constraints_as_written
    if {![info exists ::env(FINAL_FROM)]} {
      flow_allowances
      puts "constraints: the top's flow allowances applied"
    }
  }
}
