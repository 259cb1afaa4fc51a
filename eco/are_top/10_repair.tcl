# slew, load, setup and then hold on the routed database; hold repair may
# not spend setup slack. The unchanged nets keep the routed extraction, and
# a net that the repair changes is timed by the placement's estimate, which
# runs short of the route, so setup is repaired with the level's margin
set_placement_cells
estimate_parasitics -placement
read_routed_parasitics

# the hold delay cells keep their size through the slew repair: in the first
# run of this stage it sized hold12477 on link0_rx_flit[458] from HB4xp67
# (210 ps at SS) to BUFx2 (59 ps), and the link 0 ingress register's hold at
# SS fell from +123.5 ps to -38.4 ps, which the hold repair after it did not
# mend (RSZ-0064). A slew miss at such a cell's output is still repaired by
# buffering its net
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
puts "eco: [llength $hold_cells] hold delay cells kept at their size through the slew repair"
if {[llength $hold_cells] > 0} {
  set_dont_touch $hold_cells
}
repair_design -max_utilization $utilization_ceiling
if {[llength $hold_cells] > 0} {
  unset_dont_touch $hold_cells
}

# the resizer times every net of a cell that it touches on the placement's
# estimate, also where a change of flavour keeps the cell's routed wires:
# the sequencer's run10 read 0.0 ps with 1,725 nets estimated, and -52.0 ps once
# the 428 nets that kept their wires were read from the extraction again.
# So each pass ends by reading the extraction of every net that keeps its
# wires, and the next pass repairs what that view still misses
set kept_spef [file join $stage_dir $eco_to.kept.spef]
proc read_kept_parasitics {} {
  global route_spef kept_spef
  set changed {}
  foreach name [dict keys [changed_nets]] {
    dict set changed [string map {\\ {}} $name] 1
  }
  set source [open $route_spef]
  set target [open $kept_spef w]
  set names {}
  set in_map 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set in_map 0
      set key [lindex [split $line] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set skip [dict exists $changed $name]
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key [string map {\\ {}} $name]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    }
    if {!$skip} {
      puts $target $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $source
  close $target
  foreach corner {slow fast} {
    read_spef -corner $corner $kept_spef
  }
  return [dict size $changed]
}

read_kept_parasitics
set previous [sta::worst_slack -max]
for {set pass 1} {$pass <= 6} {incr pass} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
    if {![string match *RSZ-0025* $message]} {
      error $message
    }
    puts "repair_timing -setup stopped at the utilization ceiling of $utilization_ceiling%"
  }
  set estimated [read_kept_parasitics]
  set worst [sta::worst_slack -max]
  puts [format "eco: setup pass %d reads %.1f ps with %d changed nets estimated" $pass $worst $estimated]
  if {$worst >= $setup_margin || $worst <= $previous} {
    break
  }
  set previous $worst
}

# hold is judged the same way, but a pass stops as soon as the kept wires
# meet it: on the sequencer's run10 the first pass read +10.1 ps in the resizer and -0.3 ps
# on the kept wires, the second +1.3 ps, and a third went back to -6.8 ps
for {set pass 1} {$pass <= 4} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin
  set estimated [read_kept_parasitics]
  set worst [sta::worst_slack -min]
  puts [format "eco: hold pass %d reads %.1f ps with %d changed nets estimated" $pass $worst $estimated]
  if {$worst >= 0} {
    break
  }
}
report_stage_timing $eco_to.repaired
report_hold_timing $eco_to.repaired

# the router stopped with 7 markers after the three iterations of the
# stage's default on the slice's trial t3 (3,492, 332, 206, 7), and it ends
# early once none is left
set route_iterations 10
