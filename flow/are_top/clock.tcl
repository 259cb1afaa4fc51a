source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# a buffer between a net and the loads given, placed at x, y (dbu); returns
# the buffer's output net
proc delay_loads {net loads name x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  return $delayed
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc update_arrivals {} {
  global_connect
  estimate_parasitics -placement
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# repeaters every 100 um on a line at x from from_y to to_y, each driving the
# next; returns the y and output net of each
proc repeater_chain {net name x from_y to_y} {
  global block dbu
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set step [expr {round(100.0 * $dbu) * ($to_y < $from_y ? -1 : 1)}]
  set chain {}
  set y $from_y
  for {set index 0} {$index < 20} {incr index} {
    set repeater [odb::dbInst_create $block $master clkbuf_${name}_$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_$index]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    lappend chain [list $y $next]
    set net $next
    if {$y == $to_y} {
      break
    }
    set y [expr {$step < 0 ? max($to_y, $y + $step) : min($to_y, $y + $step)}]
  }
  return $chain
}

# the partitions come off core_clk before the tree, so that the tree builder
# balances the top's own registers alone: their mean arrival is what the
# port budgets count from, and the partitions' clock pins are not among them
set partitions {}
set lowest ""
set highest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm core_clk]
    set pin_y([$inst getName]) [[$pin getBBox] yMin]
    $pin disconnect
    lappend partitions $inst
    set lowest [expr {$lowest eq "" ? $pin_y([$inst getName]) : min($lowest, $pin_y([$inst getName]))}]
    set highest [expr {$highest eq "" ? $pin_y([$inst getName]) : max($highest, $pin_y([$inst getName]))}]
  }
}

# a trunk of repeaters takes core_clk from its port down the strip to the
# middle of the partitions' clock pins; the top's own tree and the
# partitions' branches both start at its end, so that every path between a
# partition and the top shares it
set root [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
set chain_x [expr {round(($strip_east - 3.0) * $dbu)}]
set middle [expr {($lowest + $highest) / 2}]
set sinks [input_loads $root]
set trunk_end [lindex [repeater_chain $root core_clk_trunk $chain_x $port_y $middle] end 1]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk_end
}
global_connect
detailed_placement

# the tree builder starts at the trunk's end, and builds a tree behind a
# clock gate only where its output net is named too
set tree_nets [list [$trunk_end getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_placement_cells
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -clk_nets [join $tree_nets]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# every partition pin gets a buffer of its own beside it, fed from chains of
# repeaters north and south from the trunk's end
set chain [concat [repeater_chain $trunk_end core_clk_north $chain_x $middle $highest] \
  [repeater_chain $trunk_end core_clk_south $chain_x $middle $lowest]]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach inst $partitions {
  set name [$inst getName]
  set pin [$inst findITerm core_clk]
  set box [$pin getBBox]
  set tap ""
  set distance -1
  foreach link $chain {
    lassign $link link_y link_net
    if {$distance < 0 || abs($link_y - [$box yMin]) < $distance} {
      set distance [expr {abs($link_y - [$box yMin])}]
      set tap $link_net
    }
  }
  set pin_net($name) [odb::dbNet_create $block core_clk_$name]
  $pin_net($name) setSigType CLOCK
  set driver [odb::dbInst_create $block $branch_master clkbuf_$name]
  $driver setLocation [expr {[$box xMin] - 2 * $dbu}] [$box yMin]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $tap
  [$driver findITerm Y] connect $pin_net($name)
  $pin connect $pin_net($name)
}
global_connect
detailed_placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
update_arrivals

# a partition's own registers are clocked at its pin's arrival plus its
# insertion delay, which its slow view gives as the mean of the shortest and
# longest clock tree path. A placed view has no tree, and its arcs count
# from an ideal clock at the pin, so its insertion delay is taken as zero
proc insertion_delay {part} {
  if {[view_stage $part] eq "place"} {
    return 0.0
  }
  set handle [open [view_file $part _SS.lib]]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in the slow view of $part"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
foreach part {are_slice are_sequencer} {
  set insertion($part) [insertion_delay $part]
}
proc partition_arrival {inst} {
  global insertion
  return [expr {[pin_arrival [$inst getName]/core_clk] + $insertion([[$inst getMaster] getName])}]
}

# the top's tree is delayed at its root until its registers' mean arrival
# reaches the latest partition's registers
set latest 0.0
foreach inst $partitions {
  set latest [expr {max($latest, [partition_arrival $inst])}]
}
set mean [mean_clock_arrival core_clk slow]
puts [format "clock: top registers at %.1f ps, the latest partition's registers at %.1f ps" $mean $latest]
set net $trunk_end
lassign [[[$trunk_end getFirstOutput] getInst] getLocation] trunk_x trunk_y
for {set index 0} {$index < 40 && $mean < $latest - 12} {incr index} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {![string match clkbuf_core_clk_north_* [[$iterm getInst] getName]] && ![string match clkbuf_core_clk_south_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set net [delay_loads $net $loads core_clk_delay_$index $trunk_x $trunk_y]
  update_arrivals
  set mean [mean_clock_arrival core_clk slow]
}
puts [format "clock: %d buffers at the root of the top's core_clk tree, whose registers now arrive at %.1f ps" $index $mean]

# the tree builder balances the branches behind the link clock gates against
# the free ones only coarsely (the gated link registers arrived 35 ps early
# on average, the counters 85 ps late), so every leaf buffer whose registers
# arrive early gets BUFx4 cells ahead of it, about 30 ps each, until its
# mean reaches the 80th percentile of the top's core_clk registers
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice*/* $name] || [string match u_sequencer/* $name]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $groups
}
proc report_spread {groups} {
  set all [concat {*}[dict values $groups]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set outside 0
  foreach arrival $all {
    if {abs($arrival - $mean) > 53} {
      incr outside
    }
  }
  puts [format "clock: %d top core_clk registers from %.1f to %.1f ps, %d of them over 53 ps from the mean" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $outside]
  return $all
}
set groups [leaf_groups]
set all [lsort -real [report_spread $groups]]
set target [lindex $all [expr {int(0.8 * [llength $all])}]]

# the target is raised to 40 ps under the latest register where that is
# higher, so that the late tail stays within the port budgets' 53.3 ps of
# the mean once routed (link1_tx_flit[337]_reg stood 56.4 ps after it at SS
# on the global route with the 80th percentile alone)
set target [expr {max($target, [lindex $all end] - 40.0)}]
puts [format "clock: early leaves delayed towards %.1f ps" $target]
set added 0
dict for {leaf arrivals} $groups {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set count [expr {int(floor(($target - $mean) / 30.0))}]
  if {$count < 1} {
    continue
  }
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    delay_loads [$input getNet] [list $input] leaf_delay_${added} $x $y
    incr added
  }
}
update_arrivals
puts "clock: $added delay buffers ahead of early leaves"
report_spread [leaf_groups]

# each partition that is still early gets buffers ahead of its own pin, and
# reg_clk at its root, once the leaves have set the top's mean: aligned
# before them, the routed slices' registers stood up to 117 ps before the
# top's (840.6 to 914.1 ps at SS), which a path into a partition loses in
# setup and the path back in hold
set mean [mean_clock_arrival core_clk slow]
foreach inst $partitions {
  set name [$inst getName]
  set box [[$inst findITerm core_clk] getBBox]
  set arrival [partition_arrival $inst]
  for {set index 0} {$index < 20 && $arrival < $mean - 12} {incr index} {
    set driver [[$pin_net($name) getFirstOutput] getInst]
    set input [$driver findITerm A]
    delay_loads [$input getNet] [list $input] ${name}_delay_$index [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
    update_arrivals
    set arrival [partition_arrival $inst]
  }
  puts [format "clock: %s registers at %.1f ps after %d buffers" $name $arrival $index]
}

# reg_clk is divided from core_clk outside the block and timed with it in
# phase, but its own tree is far shorter; buffers at its root make up the
# difference of the mean arrivals at the slow corner
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set net [[$block findBTerm reg_clk] getNet]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
puts [format "clock: reg_clk arrives %.1f ps before core_clk" $gap]
for {set index 0} {$index < 40 && $gap > 15} {incr index} {
  set net [delay_loads $net [input_loads $net] reg_clk_delay_$index [$port_box xMin] [expr {[$port_box yMin] - 2 * $dbu}]]
  update_arrivals
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
}
puts [format "clock: %d buffers at the root of reg_clk, which now arrives %.1f ps before core_clk" $index $gap]

detailed_placement
report_tree clock

# the port budgets count from the mean arrival, so the constraints are read
# again; a hold miss that is left after repair stays in the report
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[catch {repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_ceiling} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
}
# hold at the link inputs needs about 100 ps on each of some 1,100 pins,
# which ran out of buffers (RSZ-0060 at 3,158), so the kit's hold buffers
# (HB1xp67 to HB4xp67, barred with every *xp* cell) are freed for it
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "repair_timing -hold stopped at its buffer count"
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
