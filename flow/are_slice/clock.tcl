source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib backend.tcl]

load_stage_corners place
set_placement_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]

# register files: each pair of clock pins gets a buffer of its own beside it
# before the tree is built, so that the tree builder takes the buffer as one
# sink with the buffer's delay as its insertion delay and balances it with the
# clock gates. Left on the root net, the pins got a macro tree of their own
# that arrived well ahead of the flops.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [odb::dbNet_create $block "clk_macro_$name"]
  $clock setSigType CLOCK
  set box [[$inst findITerm rclk] getBBox]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $clock
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
  set x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - [$buffer_master getWidth] - round(0.5 * $dbu) : [$box xMax] + round(0.5 * $dbu)}]
  $buffer setLocation $x [expr {[$box yMin] - 2 * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $clock
  puts "clock: $name over [$buffer getName]"
}

# clock gates by region: each gate of the netlist drives registers across the
# whole row (a pipe stage of all four lanes, an egress slot of all 128 bits),
# so its sinks are split into columns of about clock_column um and into the
# north and south halves of the row, and each part gets a copy of the gate
# at the centre of its registers. The tree behind a copy is then one short
# branch, and the port registers along the north and south edges hang on
# gates of their own.
lassign [rect_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / $clock_column))}]
set column_width [expr {($core_x1 - $core_x0) / $columns}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set parts [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
    set half [expr {$y / double($dbu) < $middle ? "south" : "north"}]
    dict lappend parts "${column}_$half" [list $iterm $x $y]
  }

  # the largest part keeps the gate
  set largest ""
  dict for {key members} $parts {
    if {$largest eq "" || [llength $members] > [llength [dict get $parts $largest]]} {
      set largest $key
    }
  }
  dict for {key members} $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    if {$key eq $largest} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
    set net [odb::dbNet_create $block "[$output getName]_$key"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock: [llength $gates] clock gates, $copies copies by region ($columns columns of [format %.1f $column_width] um, two halves)"

# the registers without a gate get a buffer of their own in each region, so
# that every register hangs one cell below the tree's trunk: on the root net
# the rx lane registers along the edges arrived up to 74 ps ahead of the mean
set region_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set parts [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, max(0, int(($x / double($dbu) - $core_x0) / $column_width)))}]
  set half [expr {$y / double($dbu) < $middle ? "south" : "north"}]
  dict lappend parts "${column}_$half" [list $iterm $x $y]
}
dict for {key members} $parts {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $region_master "clkbuf_region_$key"]
  set net [odb::dbNet_create $block "clk_region_$key"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
  $buffer setPlacementStatus PLACED
}
puts "clock: [dict size $parts] region buffers for the registers without a gate"
global_connect
detailed_placement

# tree of RVT buffers with its wires estimated on M5, leaf clusters small
# enough for the clock slew limit, and gated branches balanced by level
set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
join_fences
detailed_placement
report_tree clock

repair_after_tree $setup_margin $hold_margin $utilization_ceiling
check_supplies
report_utilization
report_vt_share
report_stage_timing clock
report_hold_timing clock
report_tree clock
save_stage clock
