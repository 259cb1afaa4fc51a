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
# endpoints that the kept wires still read short of hold get a delay cell
# in front of their pin, sized up until the kept wires meet it. The resizer
# times every net on the placement's estimate when it starts, so on the top
# of slice e7 it read the scan path into link1_tx_flit[240]_reg/SI as met
# while the kept wires read -21.7 ps, and four passes left it. A pin whose
# setup slack could not take the largest cell is left and reported
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_added {}
for {set round 1} {$round <= [llength $delay_cells]} {incr round} {
  # the paths are read out before any other timing query or change, since
  # either frees them
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    lappend short [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  if {[llength $short] == 0} {
    break
  }
  set changes 0
  foreach item $short {
    lassign $item pin hold_slack
    set pin_name [get_full_name $pin]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 250} {
      puts [format "eco: %s short of hold by %.1f ps, setup slack %.1f ps too small for a delay cell" \
        $pin_name [expr {-$hold_slack}] $setup_slack]
      continue
    }
    if {[dict exists $delay_added $pin_name]} {
      lassign [dict get $delay_added $pin_name] cell size
      if {$size + 1 >= [llength $delay_cells]} {
        continue
      }
      incr size
      replace_cell $cell [lindex $delay_cells $size]
    } else {
      set name eco_hold_[dict size $delay_added]
      set size 0
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
      # the buffer's name may take a suffix, so it is found as the pin's driver
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_full_name [get_cells -of_objects $driver]]
    }
    dict set delay_added $pin_name [list $cell $size]
    incr changes
  }
  estimate_parasitics -placement
  read_kept_parasitics
  puts [format "eco: delay cell round %d, %d changes, hold reads %.1f ps" $round $changes [sta::worst_slack -min]]
  if {$changes == 0} {
    break
  }
}

report_stage_timing $eco_to.repaired
report_hold_timing $eco_to.repaired

# the router stopped with 7 markers after the three iterations of the
# stage's default on the slice's trial t3 (3,492, 332, 206, 7), and it ends
# early once none is left. With the lane registers fenced, a trial of the
# top still fell from 74 to 43 markers over iterations 7 to 10, most of them
# beside the M5 straps' vias at the fence's east edge
set route_iterations 20
