# the detailed route of an engineering-change stage, in sessions of its own.
#
# The changed nets are routed in a fresh session that reads the changed
# database (eco.changed.odb, written after the incremental global route, with
# its guides). The router can stop with DRT-1231 at a pin that has no access
# point, on a net that no change touched: on the routed slice and sequencer
# of A0 a scan enable pin whose access point stood 3 to 9 nm from the edge of
# one of the router's work areas, with the net's own M2 across that edge.
# That net then loses its wires as well, and the route starts again in a new
# session from the changed database. A retry in the same session had carried
# the failed attempt's 222 markers into its report, which the router's own
# checker did not find on the result; a new session starts with none.
#
# Sourced by flow/<level>/eco.tcl after flow/lib/backend.tcl. With
# ECO_PHASE=route it is the routing session: it routes, saves the stage and
# ends the session.

# a round of changes reads the stage ECO_FROM and saves ECO_TO. The first
# round (ECO_ROUND 1, the default) reads the route stage, saves eco and takes
# the scripts in eco/<level>/; a level with a folder eco/<level>/round2 has a
# second round, from eco to eco2, with the scripts there. A second round
# from the sequencer's eco.odb of run11 stopped in its repair with RSZ-0074
# (a net whose global route reached 1 of its 4 pins), so only a level that
# needs one has it: the slice, whose first round's repair timed the changed
# nets by the placement's estimate and read its early register files' write
# data as met, and whose routed wires then missed by 95.6 ps
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_patch_dir [file join $flow_root eco $level]
if {$eco_round == 1} {
  set eco_from_default route
  set eco_to_default eco
} elseif {$eco_round == 2} {
  set eco_patch_dir [file join $eco_patch_dir round2]
  set eco_from_default eco
  set eco_to_default eco2
} else {
  error "eco: no round $eco_round"
}
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : $eco_from_default}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : $eco_to_default}]

proc eco_route_pin_net {pin_name} {
  set block [ord::get_db_block]
  set pin_name [string map {\\ {}} $pin_name]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq $inst_name} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin_name has no net"
  }
  return [$iterm getNet]
}

# the markers in a detailed route's report, or an error if it has none
proc eco_route_markers {report} {
  if {![file exists $report]} {
    error "eco: the detailed router wrote no report $report"
  }
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "route"} {
  set ::clock_tree_built 1
  load_stage_corners $eco_to.changed
  set block [ord::get_db_block]

  # every net without wires must have guides, or the router leaves it open
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      puts "eco: [$net getName] has neither wires nor guides"
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided nets have neither wires nor guides"
  }

  foreach pin_name [split $::env(ECO_UNWIRE)] {
    if {$pin_name eq ""} {
      continue
    }
    set net [eco_route_pin_net $pin_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin_name had no access point, so [$net getName] is routed again as well"
  }
  set route_iterations $::env(ECO_ROUTE_ITERATIONS)
  set report [file join $stage_dir $eco_to.drc.rpt]
  file delete $report
  set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
  detailed_route -output_drc $report -save_guide_updates -verbose 1 -droute_end_iter $route_iterations
  puts "eco: [eco_route_markers $report] markers after the detailed route"
  check_supplies
  report_utilization
  save_stage $eco_to
  exit 0
}

# writes the changed database and routes it in new sessions, which save the
# stage; at most three pins without an access point are given up
proc route_changes {iterations} {
  global stage_dir eco_from eco_to
  save_stage $eco_to.changed
  set unwire {}
  for {set attempt 1} {1} {incr attempt} {
    set log [file join $stage_dir $eco_to.route.$attempt.log]
    set failed [catch {exec env ECO_PHASE=route ECO_FROM=$eco_from ECO_TO=$eco_to ECO_UNWIRE=[join $unwire] ECO_ROUTE_ITERATIONS=$iterations \
      openroad -no_init -exit [info script] > $log 2>@ stderr} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    puts $text
    if {!$failed} {
      return
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco: the detailed route failed (attempt $attempt, $log): $message"
    }
    lappend unwire $pin_name
    puts "eco: DRT-1231 at $pin_name, detailed route again in a new session"
  }
}
