source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_root flow lib backend.tcl]

set ::clock_tree_built 1

# the repaired placement is routed again in a session of its own: routed in
# the session of the repair, the fourth pass's placements overflowed by 17
# (slice) and 10 (sequencer); the same placements in a fresh session by 0
# and 7 with 15 iterations, and by 0 and 0 with 60 (runs/route/fifth_pass.rst)
set phase [expr {[info exists ::env(GROUTE_PHASE)] ? $::env(GROUTE_PHASE) : "repair"}]
if {$phase eq "repair"} {
  set attempt [expr {[info exists ::env(GROUTE_ATTEMPT)] ? $::env(GROUTE_ATTEMPT) : 1}]
  load_stage_corners [expr {$attempt > 1 ? "groute.legalized" : "shift"}]
  set_propagated_clock [all_clocks]
  set_placement_cells

  # the global route's wires are longer than the placement's estimate, most
  # of all around the slice's register files, where a single-strength buffer
  # drove 60 fF with 296 ps of slew; slew, load and setup are repaired on its
  # parasitics and the repaired placement is routed again. Hold is left to the
  # routed database unless the level asks for it: its repair here ran for
  # over twenty minutes in the slice of the fifth pass.
  #
  # The resizer places a new buffer on the straight line between its pins,
  # which at the top can lie over a partition, and the global router then
  # finds no route to its pin (GRT-0183, heap underflow during 3D maze
  # routing, on a buffer of link1_tx_flit[236]'s net over the sequencer). The
  # new cells are then legalized off the partitions and the route and repair
  # run again from there, in a session of their own, since the router's
  # state after the error stopped a second route in the same session
  # (GRT-0171)
  set failed [catch {with_blocks_as_cells {
    route_globally
    read_constraints_on -global_routing
    report_stage_timing groute.before
    repair_design -max_utilization $utilization_ceiling
    if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
      if {![string match *RSZ-0025* $message]} {
        error $message
      }
      puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
    }

    # a level that sets groute_hold repairs hold here as well, on the route's
    # wires: the top's scan paths, repaired on the placement's estimate, missed
    # by 14 ps at FF once routed globally
    if {[info exists groute_hold] && $groute_hold} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }} repair_error]
  if {$failed} {
    if {$attempt == 3 || ![string match *GRT-0183* $repair_error]} {
      error $repair_error
    }
    puts "groute: repair attempt $attempt stopped ($repair_error); its cells are legalized and the route and repair run again"
    join_fences
    detailed_placement
    write_db [file join $stage_dir groute.legalized.odb]
    exec env GROUTE_ATTEMPT=[expr {$attempt + 1}] openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    exit 0
  }
  join_fences
  detailed_placement
  optimize_mirroring
  write_db [file join $stage_dir groute.repaired.odb]
  if {[info exists groute_shift_hold] && $groute_shift_hold} {
    exec env GROUTE_PHASE=shift openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  }
  exec env GROUTE_PHASE=route openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  exit 0
}

# shift-mode hold on the route's wires, in a session of its own because a
# session reads one mode's constraints. The shift stage repairs it on the
# placement's estimate, and the functional repair above does not see the raw
# resets, which are false for hold in that mode. Once routed globally, the
# top's reg_rst_n read -14.2 ps into its synchronizer at SS
if {$phase eq "shift"} {
  set ::env(SDC) [file join $flow_root constraints $level.shift.sdc]
  load_stage_corners groute.repaired
  set_propagated_clock [all_clocks]
  set_placement_cells
  with_blocks_as_cells {
    route_globally
    read_constraints_on -global_routing
    report_hold_timing groute.shift.before
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "repair_timing -hold stopped at its buffer count"
    }
    report_hold_timing groute.shift
  }
  join_fences
  detailed_placement
  optimize_mirroring
  write_db [file join $stage_dir groute.repaired.odb]
  exit 0
}

load_stage_corners groute.repaired
set_propagated_clock [all_clocks]
set_placement_cells
set congestion_iterations 60
route_globally
read_constraints_on -global_routing

# the fresh route of the repaired placement detours some nets that the
# repair's own route did not (the slice's a[12] register of lane 2 drove
# 34.7 fF with 564 ps of slew), so a level that sets repair_after_reroute
# repairs once more on this route and routes the changed nets incrementally.
# A level may ask for a slew and load margin there, for the detailed route's
# longer wires
if {[info exists repair_after_reroute] && $repair_after_reroute} {
  report_stage_timing groute.rerouted
  report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $stage_dir groute.rerouted.slew.rpt]
  set margins {}
  if {[info exists reroute_design_margin]} {
    set margins [list -slew_margin $reroute_design_margin -cap_margin $reroute_design_margin]
  }
  # GRT-0183 stops this repair too (the top of A0 on the slice's run e5, on
  # net15054): the resizer's own incremental route update legalizes the new
  # buffers and reroutes their nets inside repair_design, so the error comes
  # from within the repair. As in the repair phase, the cells are then
  # legalized and saved as the repaired placement, and this phase starts
  # again from a full route of it in a session of its own
  set reroute_attempt [expr {[info exists ::env(GROUTE_REROUTE_ATTEMPT)] ? $::env(GROUTE_REROUTE_ATTEMPT) : 1}]
  set failed [catch {with_blocks_as_cells {
    global_route -start_incremental
    repair_design -max_utilization $utilization_ceiling {*}$margins
    if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
      if {![string match *RSZ-0025* $message]} {
        error $message
      }
      puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
    }
    if {[info exists groute_hold] && $groute_hold} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }} reroute_error]
  if {$failed} {
    if {$reroute_attempt == 3 || ![string match *GRT-0183* $reroute_error]} {
      error $reroute_error
    }
    puts "groute: reroute repair attempt $reroute_attempt stopped ($reroute_error); its cells are legalized and routed again from a full route"
    join_fences
    detailed_placement
    optimize_mirroring
    write_db [file join $stage_dir groute.repaired.odb]
    exec env GROUTE_PHASE=route GROUTE_REROUTE_ATTEMPT=[expr {$reroute_attempt + 1}] \
      openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    exit 0
  }
  join_fences
  detailed_placement
  optimize_mirroring
  with_blocks_as_cells {
    global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rerouted.rpt]
  }
  estimate_parasitics -global_routing
}
check_placement -verbose
check_supplies
report_utilization
report_vt_share
report_stage_timing groute
report_hold_timing groute
report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $stage_dir groute.slew.rpt]
save_stage groute
